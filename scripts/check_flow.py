#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_flow.py : router DRC and slack of the flow's last stage
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(-?[0-9.]+)\s*", line)
        if not match:
            raise SystemExit(f"check_flow: unparsed line in {path}: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


ITEMS = ["setup", "hold", "drc", "routed"]


def check(item, flow):
    if item == "routed":
        report = flow / "final_unrouted.rpt"
        if not report.exists():
            raise SystemExit(f"check_flow: {report} is missing")
        unrouted, checked = [], None
        for line in report.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] == "unrouted":
                unrouted.append(fields[1])
            elif len(fields) == 2 and fields[0] == "routed_nets_checked" and fields[1].isdigit():
                checked = int(fields[1])
            else:
                raise SystemExit(f"check_flow: unparsed line in {report}: {line!r}")
        if not checked:
            raise SystemExit(f"check_flow: {report} gives no count of nets checked")
        print(f"signal nets without wires: {len(unrouted)} of {checked}" +
              (f" ({', '.join(unrouted[:10])})" if unrouted else ""))
        return 1 if unrouted else 0

    if item == "drc":
        report = flow / "final_drc.rpt"
        if not report.exists():
            raise SystemExit(f"check_flow: {report} is missing")
        markers = [line for line in report.read_text().splitlines() if line.strip()]
        print(f"router DRC report: {len(markers)} lines")
        return 1 if markers else 0

    report = flow / "final_timing.rpt"
    if not report.exists():
        raise SystemExit(f"check_flow: {report} is missing")
    figures = read_figures(report)
    key = "wns_ns" if item == "setup" else "hold_wns_ns"
    if key not in figures:
        raise SystemExit(f"check_flow: {report} has no {key}")
    print(f"{key} {figures[key]:.3f}")
    return 1 if figures[key] < 0 else 0


def selftest(folder):
    """Every item must fail on the doctored flow folder, and on an empty one."""
    missed = []
    for item in ITEMS:
        if check(item, folder) != 1:
            missed.append(item)
        try:
            check(item, folder / "empty")
            missed.append(f"{item} (empty folder)")
        except SystemExit as error:
            print(f"{item}: an empty folder stops the check: {error}")
    if missed:
        print(f"selftest: FAIL, the doctored case passed on {', '.join(missed)}")
        return 1
    print(f"selftest: PASS, the doctored case was rejected on {len(ITEMS)} items")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--item", choices=ITEMS)
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--selftest", type=Path)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.selftest)
    if not arguments.item:
        parser.error("--item or --selftest is needed")
    return check(arguments.item, Path(arguments.flow))


if __name__ == "__main__":
    sys.exit(main())
