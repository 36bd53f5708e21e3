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
DUT_SCOPE = "link_trainer_tb.dut"
GATE_PORTS = ("clk", "gated_clk")
PERIOD = re.compile(r"clk_core ([\d.]+) ns")
TIMESCALE = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(message):
    print(f"FAIL input: {message}")
    return 1


def read_header(handle):
    """Units of every traced signal, the clock and gated clock of every
    clock gate wrapper and the time unit in ns."""
    scopes = []
    members = {}
    ports = {}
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
            if name in GATE_PORTS:
                ports.setdefault(".".join(scopes), {})[name] = code
        elif words[0] == "$enddefinitions":
            break
    if unit_ns is None:
        raise ValueError("no $timescale")

    # Clock gate wrappers below the design
    gates = {}
    for scope, found in ports.items():
        if len(found) == len(GATE_PORTS) and scope.startswith(DUT_SCOPE + "."):
            gates[scope[len(DUT_SCOPE) + 1:]] = (found["gated_clk"], found["clk"])
    return {code: sorted(units) for code, units in members.items()}, gates, unit_ns


def count(vcd_path, bin_ns, window):
    """Bit toggles per unit and bin, rising edges inside the window of every
    gate's clock and gated clock, and the time of the last change."""
    counts = {}
    with open(vcd_path) as handle:
        members, gates, unit_ns = read_header(handle)
        for units in members.values():
            for unit in units:
                counts.setdefault(unit, [])
        watched = {code for pair in gates.values() for code in pair}
        levels = {}
        rises = dict.fromkeys(watched, 0)
        inside = False
        previous = {}
        bin_index = 0
        last_ns = 0.0
        for line in handle:
            first = line[0]
            if first == "#":
                last_ns = int(line[1:]) * unit_ns
                bin_index = int(last_ns / bin_ns)
                inside = window[0] <= last_ns < window[1]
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
                if code in watched:
                    if inside and first == "1" and levels.get(code) == "0":
                        rises[code] += 1
                    levels[code] = first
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
    edges = {name: (rises[gated], rises[clock]) for name, (gated, clock) in gates.items()}
    return counts, edges, last_ns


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
    window_ns = (window["factor_start_ns"], window["factor_end_ns"])
    try:
        counts, edges, last_ns = count(arguments.vcd, bin_ns, window_ns)
    except (OSError, ValueError) as error:
        return fail(f"{arguments.vcd}: {error}")
    if not counts:
        return fail(f"{arguments.vcd} traces none of the units")
    if not edges:
        return fail(f"{arguments.vcd} traces no clock gate below {DUT_SCOPE}")
    bins = int(last_ns / bin_ns) + 1
    with open(arguments.out, "w") as handle:
        handle.write(f"period_ns\t{period_ns}\n")
        handle.write(f"bin_cycles\t{arguments.bin_cycles}\n")
        handle.write(f"window_ns\t{window['factor_start_ns']}\t{window['factor_end_ns']}\n")
        for unit in sorted(counts):
            row = counts[unit] + [0] * (bins - len(counts[unit]))
            handle.write(unit + "\t" + "\t".join(str(value) for value in row) + "\n")
        for name in sorted(edges):
            handle.write(f"gate\t{name}\t{edges[name][0]}\t{edges[name][1]}\n")
    print(f"{len(counts)} units, {bins} bins of {arguments.bin_cycles} cycles, {last_ns / 1e3:.1f} us, "
          f"{len(edges)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
