#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_digest.py : MD5 of a GDS stream with its date fields set to zero
# ---------------------------------------------------------------------------
#
# A GDS stream writes the time of writing into BGNLIB and into every
# BGNSTR record, so two streams of the same layout differ there. This digest
# zeroes those 24-byte date fields and hashes everything else, record by
# record. It prints the digest, the number of records and the number of date
# fields, and fails on a stream that ends inside a record or has no ENDLIB.
#
# Usage: python3 scripts/gds_digest.py FILE.gds [FILE.gds ...]

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    md5 = hashlib.md5()
    records = dates = 0
    ended = False
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: stream ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: record of length {length} at byte {position} runs past the end")
        record = bytearray(data[position:position + length])
        if kind in (BGNLIB, BGNSTR) and length == 28:
            record[4:28] = bytes(24)
            dates += 1
        md5.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise SystemExit(f"{path}: no ENDLIB record")
    return md5.hexdigest(), records, dates


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE.gds [FILE.gds ...]")
    for path in sys.argv[1:]:
        value, records, dates = digest(path)
        print(f"{value}  {path}  ({records} records, {dates} date fields zeroed)")


if __name__ == "__main__":
    main()
