#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chain_lengths.py : chain lengths from the flow's chain record
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def read_record(path, chains):
    """Flops of each chain by position; any line out of form is an error."""
    positions = {chain: {} for chain in range(chains)}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: line not understood: {text}")
            chain, position = int(fields[0]), int(fields[1])
            if chain not in positions:
                raise ValueError(f"{path}:{number}: chain {chain} out of range")
            if position in positions[chain]:
                raise ValueError(f"{path}:{number}: chain {chain} position {position} given twice")
            positions[chain][position] = fields[2]
    return positions


def main():
    parser = argparse.ArgumentParser(description="Write the length of every scan chain for the shift bench.")
    parser.add_argument("record", help="chain record: chain position instance clock domain")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="hex file, one length a line, chain 0 first")
    arguments = parser.parse_args()

    try:
        positions = read_record(arguments.record, arguments.chains)
    except (OSError, ValueError) as error:
        print(f"scan_chain_lengths: {error}", file=sys.stderr)
        return 1

    lengths = []
    for chain in range(arguments.chains):
        length = len(positions[chain])
        if length == 0 or sorted(positions[chain]) != list(range(length)):
            print(f"scan_chain_lengths: chain {chain} has no unbroken run of positions from 0", file=sys.stderr)
            return 1
        lengths.append(length)

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(f"{length:x}\n" for length in lengths))
    print("chain lengths: " + " ".join(str(length) for length in lengths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
