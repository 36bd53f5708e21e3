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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--item", choices=["setup", "hold", "drc"], required=True)
    parser.add_argument("--flow", default="build/flow")
    arguments = parser.parse_args()
    flow = Path(arguments.flow)

    if arguments.item == "drc":
        report = flow / "final_drc.rpt"
        if not report.exists():
            raise SystemExit(f"check_flow: {report} is missing")
        markers = [line for line in report.read_text().splitlines() if line.strip()]
        print(f"router DRC report: {len(markers)} lines")
        return 1 if markers else 0

    report = flow / "route_timing.rpt"
    if not report.exists():
        raise SystemExit(f"check_flow: {report} is missing")
    figures = read_figures(report)
    key = "wns_ns" if arguments.item == "setup" else "hold_wns_ns"
    if key not in figures:
        raise SystemExit(f"check_flow: {report} has no {key}")
    print(f"{key} {figures[key]:.3f}")
    return 1 if figures[key] < 0 else 0


if __name__ == "__main__":
    sys.exit(main())
