#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_toggles.py : toggles of the trainer's units in time bins
# ---------------------------------------------------------------------------

import argparse
import re
import sys

UNIT = re.compile(r"\.u_trainer\.(g_lane\[\d+\]|g_bank\[\d+\]|u_crossbar|u_pivot)(\.|$)")
CLOCK = re.compile(r"(?i)clk|clock")
FIGURE = re.compile(r"FIGURE (factor_start_ns|factor_end_ns) ([\d.]+)")
PERIOD = re.compile(r"clk_core ([\d.]+) ns")
TIMESCALE = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(message):
    print(f"FAIL input: {message}")
    return 1


def read_header(handle):
    """Units of every traced signal, its width and the time unit in ns."""
    scopes = []
    members = {}
    unit_ns = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 2 else next(handle).strip()
            found = re.match(r"(\d+)\s*(fs|ps|ns|us)", text)
            if not found:
                raise ValueError(f"timescale {text!r}")
            unit_ns = int(found.group(1)) * TIMESCALE[found.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            found = UNIT.search("." + ".".join(scopes))
            if found and not CLOCK.search(name):
                members.setdefault(code, set()).add(found.group(1))
        elif words[0] == "$enddefinitions":
            break
    if unit_ns is None:
        raise ValueError("no $timescale")
    return {code: sorted(units) for code, units in members.items()}, unit_ns


def count(vcd_path, bin_ns):
    """Bit toggles per unit and bin, and the time of the last change."""
    counts = {}
    with open(vcd_path) as handle:
        members, unit_ns = read_header(handle)
        for units in members.values():
            for unit in units:
                counts.setdefault(unit, [])
        previous = {}
        bin_index = 0
        last_ns = 0.0
        for line in handle:
            first = line[0]
            if first == "#":
                last_ns = int(line[1:]) * unit_ns
                bin_index = int(last_ns / bin_ns)
                continue
            if first == "b":
                value, code = line[1:].split()
                try:
                    number = int(value, 2)
                except ValueError:
                    number = int(re.sub("[xzXZ]", "0", value), 2)
            elif first in "01xzXZ":
                code = line[1:].strip()
                number = 1 if first == "1" else 0
            elif first == "$" or first in "\n r":
                continue
            else:
                raise ValueError(f"unparsed line {line.strip()!r}")
            units = members.get(code)
            if units is None:
                continue
            before = previous.get(code)
            previous[code] = number
            if before is None:
                continue
            toggles = (before ^ number).bit_count()
            if not toggles:
                continue
            for unit in units:
                row = counts[unit]
                if len(row) <= bin_index:
                    row.extend([0] * (bin_index + 1 - len(row)))
                row[bin_index] += toggles
    return counts, last_ns


def main():
    parser = argparse.ArgumentParser(description="Count the toggles of the trainer's units in time bins.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="run log of the workload with its FIGURE lines")
    parser.add_argument("--bin-cycles", type=int, default=64)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    window = {}
    try:
        with open(arguments.log) as handle:
            text = handle.read()
    except OSError as error:
        return fail(f"{arguments.log}: {error}")
    for name, value in FIGURE.findall(text):
        window.setdefault(name, float(value))
    if "BENCH PASS" not in text:
        return fail(f"{arguments.log} has no BENCH PASS")
    if len(window) != 2:
        return fail(f"{arguments.log} gives no power window")
    found = PERIOD.search(text)
    if not found:
        return fail(f"{arguments.log} gives no clk_core period")
    period_ns = float(found.group(1))

    bin_ns = period_ns * arguments.bin_cycles
    try:
        counts, last_ns = count(arguments.vcd, bin_ns)
    except (OSError, ValueError) as error:
        return fail(f"{arguments.vcd}: {error}")
    if not counts:
        return fail(f"{arguments.vcd} traces none of the units")
    bins = int(last_ns / bin_ns) + 1
    with open(arguments.out, "w") as handle:
        handle.write(f"period_ns\t{period_ns}\n")
        handle.write(f"bin_cycles\t{arguments.bin_cycles}\n")
        handle.write(f"window_ns\t{window['factor_start_ns']}\t{window['factor_end_ns']}\n")
        for unit in sorted(counts):
            row = counts[unit] + [0] * (bins - len(counts[unit]))
            handle.write(unit + "\t" + "\t".join(str(value) for value in row) + "\n")
    print(f"{len(counts)} units, {bins} bins of {arguments.bin_cycles} cycles, {last_ns / 1e3:.1f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
