#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py : worst setup and hold path of each mode
# ---------------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODES = ("trainer_on", "trainer_off", "scan_shift")
CHECKS = (("setup", "slow_", "max"), ("hold", "fast_", "min"))

NUMBER = r"-?\d+\.\d+"
DRIVER_ROW = re.compile(rf"\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)")
LOAD_ROW = re.compile(rf"\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)")
EVENT_ROW = re.compile(rf"\s*({NUMBER})\s+({NUMBER})\s+([\^v]\s+)?([a-z_ ]+[a-z]|clock \S+ \((?:rise|fall) edge\))")
ARRIVAL = re.compile(rf"\s*({NUMBER})\s+data arrival time")
SLACK = re.compile(rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")
RULE = re.compile(r"-{20,}")
NOTE = re.compile(r"\[(WARNING|INFO) [A-Z]+-\d+\] ")


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report reading
# ---------------------------------------------------------------------------

def split_paths(path):
    """Blocks of lines, one for each path, with the report's notes left out."""
    blocks, block = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            block = [(number, line)]
            blocks.append(block)
        elif block is not None:
            block.append((number, line))
        elif line.strip() and not NOTE.match(line):
            raise ReportError(f"{path}:{number}: unparsed line before the first path: {line!r}")
    if not blocks:
        raise ReportError(f"{path}: no path")
    return blocks


def read_path(path, block):
    """Start, end, slack and the data path's stages of one reported path."""
    header = {}
    for number, line in block:
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if line.startswith(key + ": "):
                header[key] = line.split(": ", 1)[1].split(" (")[0].strip()
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise ReportError(f"{path}:{block[0][0]}: path without a {key.lower()}")
    start, end = header["Startpoint"], header["Endpoint"]

    rows, arrival, slack = [], None, None
    table = False
    for number, line in block:
        if line.startswith("Fanout ") and "Description" in line:
            table = True
            continue
        if not table or not line.strip() or RULE.fullmatch(line.strip()):
            continue
        if arrival is None:
            match = ARRIVAL.fullmatch(line)
            if match:
                arrival = float(match.group(1))
                continue
            driver = DRIVER_ROW.fullmatch(line)
            load = LOAD_ROW.fullmatch(line)
            if driver:
                rows.append({"pin": driver.group(7), "cell": driver.group(8),
                             "delay": float(driver.group(4)), "time": float(driver.group(5)), "driver": True})
            elif load:
                rows.append({"pin": load.group(5), "cell": load.group(6),
                             "delay": float(load.group(2)), "time": float(load.group(3)), "driver": False})
            elif EVENT_ROW.fullmatch(line):
                rows.append(None)
            else:
                raise ReportError(f"{path}:{number}: unparsed line in the path: {line!r}")
            continue
        match = SLACK.fullmatch(line)
        if match:
            slack = float(match.group(1))
    if arrival is None or slack is None:
        raise ReportError(f"{path}:{block[0][0]}: path to {end} without its arrival time or slack")

    stages = data_path(rows, start)
    if not stages:
        raise ReportError(f"{path}:{block[0][0]}: no data path found from {start}")
    if abs(stages[-1]["time"] - arrival) > 0.001:
        raise ReportError(f"{path}:{block[0][0]}: path to {end} ends at {stages[-1]['time']}, not at {arrival}")
    return {"start": start, "end": end, "type": header["Path Type"], "slack": slack, "stages": stages}


def data_path(rows, start):
    """Rows from the start point's output (or input port) to the end point."""
    first = None
    for index, row in enumerate(rows):
        if row is None:
            continue
        if row["cell"] == "in" and row["pin"] == start:
            first = index
        elif row["driver"] and row["pin"].startswith(start + "/"):
            first = index
        if first is not None:
            break
    if first is None:
        return []
    return [row for row in rows[first:] if row is not None]


def worst(path, kind):
    paths = [read_path(path, block) for block in split_paths(path)]
    if any(item["type"] != kind for item in paths):
        raise ReportError(f"{path}: holds paths of another type than {kind}")
    return min(paths, key=lambda item: item["slack"])


def facts_worst(path, kind):
    """The worst slack that the timing run gave, from its facts file."""
    found = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ReportError(f"{path}: unparsed worst line: {line.strip()!r}")
                if fields[1] == kind:
                    found = float(fields[2])
    if found is None:
        raise ReportError(f"{path}: no worst {kind} slack")
    return found


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def corner_folder(mode_folder, prefix):
    corners = sorted(item for item in mode_folder.glob(prefix + "*") if item.is_dir())
    if len(corners) != 1:
        raise ReportError(f"{mode_folder}: expected one {prefix}* corner, found {len(corners)}")
    return corners[0]


def collect(folder, modes, count):
    table = []
    for mode in modes:
        mode_folder = folder / "timing" / mode
        if not mode_folder.is_dir():
            raise ReportError(f"{mode_folder}: missing")
        for check, prefix, kind in CHECKS:
            corner = corner_folder(mode_folder, prefix)
            report = corner / f"{check}.rpt"
            facts = corner / "sta.tsv"
            for needed in (report, facts):
                if not needed.is_file():
                    raise ReportError(f"{needed}: missing")
            path = worst(report, kind)

            # A report cut short would not hold the run's worst path.
            figure = facts_worst(facts, kind)
            if abs(figure - path["slack"]) > 0.00051:
                raise ReportError(f"{report}: worst reported slack {path['slack']:.4f} ns, "
                                  f"but the run gives {figure:.4f} ns")

            largest = sorted(path["stages"], key=lambda row: -row["delay"])[:count]
            table.append((mode, corner.name, check, path["start"], path["end"], path["slack"], largest))
    return table


def stage_label(row):
    cell = row["cell"].removeprefix("sg13g2_")
    return f"{row['pin']} ({cell}) {row['delay']:.3f}"


def print_table(table):
    lines = []
    for mode, corner, check, start, end, slack, largest in table:
        labels = [stage_label(row) for row in largest]
        lines.append([mode, corner, check, start, end, f"{slack:+.3f}", labels[0]])
        lines.extend([["", "", "", "", "", "", label] for label in labels[1:]])
    header = ["Mode", "Corner", "Check", "Start", "End", "Slack ns", "Largest stages, ns"]
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def selftest(cases):
    """The good folder must pass, and every doctored copy of it must fail."""
    good = cases / "good"
    outcomes = []
    run = subprocess.run([sys.executable, __file__, str(good)], capture_output=True, text=True, timeout=60)
    print(run.stdout, end="")
    print(run.stderr, end="")
    outcomes.append(("good folder", run.returncode == 0 and len(run.stdout.splitlines()) > 3))

    for doctored in sorted(item for item in (cases / "doctored").iterdir() if item.is_dir()):
        expected = (doctored / "expected.txt").read_text().strip()
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "signoff"
            shutil.copytree(good, copy)
            for source in doctored.rglob("*"):
                relative = source.relative_to(doctored)
                if source.is_file() and relative.name != "expected.txt":
                    shutil.copyfile(source, copy / relative)
            removed = doctored / "removed.txt"
            if removed.is_file():
                for name in removed.read_text().split():
                    (copy / name).unlink()
                (copy / "removed.txt").unlink()
            run = subprocess.run([sys.executable, __file__, str(copy)], capture_output=True, text=True, timeout=60)
        message = run.stderr.strip().replace(str(copy), "<folder>")
        print(f"{doctored.name}: exit {run.returncode}, {message}")
        outcomes.append((doctored.name, run.returncode != 0 and not run.stdout.strip() and expected in message))

    missed = [name for name, passed in outcomes if not passed]
    if missed:
        print("selftest: FAIL on " + ", ".join(missed))
        return 1
    print(f"selftest: PASS, the good folder gave its table and {len(outcomes) - 1} doctored copies were rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode from a sign-off folder.")
    parser.add_argument("folder", type=Path, nargs="?")
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--selftest", type=Path)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.selftest)
    if arguments.folder is None:
        parser.error("a sign-off folder or --selftest is needed")
    try:
        table = collect(arguments.folder, arguments.mode or MODES, arguments.stages)
    except (ReportError, OSError, ValueError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    print_table(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
