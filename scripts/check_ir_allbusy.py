#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_ir_allbusy.py : grid drop with every lane and bank busy
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_domains  # noqa: E402
import layout_views  # noqa: E402

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
LOAD_FACTOR = 1.25
CHECKED = ("VDD", "VDD_TRN")
SUPPLIES = ("VDD", "VDD_TRN", "VSS")
BANKS = 16
TAPS = 5
UNIT = re.compile(r"u_trainer\.(g_lane\[\d+\]|g_bank\[\d+\]|u_crossbar|u_pivot)\.")
SYNTHESIZED = re.compile(r"_\d+_")
GATE_CELL = re.compile(r"lgcp")
GATE_WRAPPER_CELL = ".u_cell"
DROPPED_GATE = "u_trainer.g_lane[5].u_lane.u_clock_gate"
POWER_TOLERANCE = 0.01
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_allbusy.tcl")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ---------------------------------------------------------------------------
# Units of the flat netlist
# ---------------------------------------------------------------------------

def units(netlist):
    """Unit of every cell (a lane, a bank, the crossbar, the pivot unit or
    other) and the set of clock-tree cells.

    Registers and macros carry their unit in the name. Other cells join the
    unit that most of their loads are in, else that of their drivers.
    """
    layout = netlist.layout
    clock_cells = {netlist.driver[net][0] for net, use in layout.net_use.items()
                   if use == "CLOCK" and net in netlist.driver and netlist.driver[net][0] != "PIN"}
    unit = {}
    for instance in layout.components:
        found = UNIT.match(instance)
        if found:
            unit[instance] = found.group(1)
        elif not SYNTHESIZED.fullmatch(instance) and "." in instance:
            unit[instance] = "other"

    physical = {instance for instance, (master, _) in layout.components.items()
                if not netlist.masters[master].outputs}
    drivers_of = {instance: [netlist.driver[net][0] for _, net in pins if net in netlist.driver]
                  for instance, pins in netlist.input_nets.items()}
    loads_of = {instance: [load for net in nets for load, _ in netlist.loads.get(net, [])]
                for instance, nets in netlist.output_nets.items()}
    for near_of, back_of in ((loads_of, drivers_of), (drivers_of, loads_of)):
        pending = deque(instance for instance in layout.components if instance not in unit and instance not in physical)
        while pending:
            instance = pending.popleft()
            if instance in unit:
                continue
            near = [unit[other] for other in near_of.get(instance, []) if other in unit]
            if not near:
                continue
            unit[instance] = Counter(near).most_common(1)[0][0]
            pending.extend(other for other in back_of.get(instance, [])
                           if other != "PIN" and other not in unit and other not in physical)
    return unit, clock_cells


def gated_cells(netlist):
    """Cells clocked behind each clock gate: the gate itself and every load
    of its gated clock, followed through the tree's one-input cells and
    stopping at the next gate."""
    layout = netlist.layout
    gates = sorted(instance for instance, (master, _) in layout.components.items() if GATE_CELL.search(master))
    behind = {}
    for gate in gates:
        cells = {gate}
        pending = deque(netlist.output_nets.get(gate, []))
        seen = set(pending)
        while pending:
            net = pending.popleft()
            for load, _ in netlist.loads.get(net, []):
                if load == "PIN" or load in cells:
                    continue
                cells.add(load)
                if load in gates or len(netlist.input_nets.get(load, [])) != 1:
                    continue
                for output in netlist.output_nets.get(load, []):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
        behind[gate] = cells
    return behind


def wrapper(gate):
    return gate[:-len(GATE_WRAPPER_CELL)] if gate.endswith(GATE_WRAPPER_CELL) else gate


# ---------------------------------------------------------------------------
# Busiest stretch of each unit
# ---------------------------------------------------------------------------

def read_toggles(toggles_path):
    """Period, bin length and window of the trace, the toggles of each unit
    by bin, and each clock gate's rising edges of its gated clock and of its
    clock inside the window."""
    settings = {}
    rows = {}
    gates = {}
    with open(toggles_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] in ("period_ns", "bin_cycles"):
                    settings[words[0]] = float(words[1])
                elif words[0] == "window_ns":
                    settings["window"] = (float(words[1]), float(words[2]))
                elif words[0] == "gate":
                    if len(words) != 4:
                        raise ValueError
                    gates[words[1]] = (int(words[2]), int(words[3]))
                else:
                    rows[words[0]] = [int(value) for value in words[1:]]
            except (IndexError, ValueError):
                raise InputError(f"{toggles_path} line {number} is not understood: {line.strip()[:60]!r}")
    if len(settings) != 3 or not rows:
        raise InputError(f"{toggles_path} lacks its period, bin length, window or units")
    return settings, rows, gates


def busiest(toggles, window_cycles):
    """Ratio of each unit's busiest toggle rate to its rate in the power
    window, with the place of that stretch and the window's bounds."""
    settings, rows, _ = toggles
    bin_ns = settings["period_ns"] * settings["bin_cycles"]
    span = int(round(window_cycles / settings["bin_cycles"]))
    if span < 1 or span * settings["bin_cycles"] != window_cycles:
        raise InputError(f"a stretch of {window_cycles} cycles is not a whole number of bins")
    start_ns, end_ns = settings["window"]
    window_cycles_count = (end_ns - start_ns) / settings["period_ns"]
    results = {}
    for unit, counts in rows.items():
        inside = 0.0
        for index, value in enumerate(counts):
            low = max(index * bin_ns, start_ns)
            high = min((index + 1) * bin_ns, end_ns)
            if high > low:
                inside += value * (high - low) / bin_ns
        if len(counts) < span:
            raise InputError(f"{unit} has {len(counts)} bins, fewer than one stretch")
        total = sum(counts[:span])
        best, best_at = total, 0
        for index in range(span, len(counts)):
            total += counts[index] - counts[index - span]
            if total > best:
                best, best_at = total, index - span + 1
        average = inside / window_cycles_count
        peak = best / (span * settings["bin_cycles"])
        results[unit] = {"average": average, "peak": peak,
                         "ratio": peak / average if average > 0 else None,
                         "at_us": best_at * bin_ns / 1e3}
    return results, settings["window"]


# ---------------------------------------------------------------------------
# Grid solution
# ---------------------------------------------------------------------------

def sheet_resistances(tech_lef):
    """Resistance of every routing layer (ohm per square) and cut (ohm)."""
    values = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "RESISTANCE":
                value = words[2] if words[1] == "RPERSQ" else words[1]
                values.setdefault(layer, float(value.rstrip(";")))
    return values


def worst_point(csv_path, ground):
    worst = None
    with open(csv_path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                volts = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{csv_path} line {reader.line_num} is not understood")
            drop = volts if ground else SUPPLY_V - volts
            if worst is None or drop > worst[0]:
                worst = (drop, place, row["Instance"].replace("\\", ""))
    if worst is None:
        raise InputError(f"{csv_path} holds no pin")
    return worst


def solve(arguments, def_path, power_path, layers_path, work):
    command = shlex.split(arguments.solver) + ["-log", os.path.join(work, "solve.log"), TCL]
    environment = dict(os.environ, DEF=os.path.abspath(def_path), POWER_FILE=power_path,
                       LEFS=",".join(os.path.abspath(path) for path in arguments.lef),
                       LAYER_FILE=layers_path, OUT_DIR=work, NETS=",".join(SUPPLIES),
                       SUPPLY_V=str(SUPPLY_V), TAPS_KEPT=str(arguments.taps or 0))
    try:
        finished = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True,
                                  timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the grid solution ran past {arguments.timeout} s")
    except OSError as error:
        raise InputError(f"the grid solution did not start: {error}")
    log_path = os.path.join(work, "solve.log")
    log = open(log_path).read() if os.path.isfile(log_path) else finished.stdout
    if finished.returncode != 0:
        tail = "\n".join((log or finished.stderr).splitlines()[-8:])
        raise InputError(f"the grid solution exited {finished.returncode}:\n{tail}")
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", log, re.S):
        fields = dict(re.findall(r"^(\S[^:]*?)\s*:\s*(\S+)", block, re.M))
        try:
            reports[fields["Net"]] = {"power_w": float(fields["Total power"]),
                                      "drop_v": float(fields["Worstcase IR drop"])}
        except (KeyError, ValueError):
            raise InputError("an IR report of the grid solution is not understood")
    taps = {net: int(count) for net, count in re.findall(r"^TAPS (\S+) (\d+)$", log, re.M)}
    for net in SUPPLIES:
        if net not in reports or f"SOLVED {net}" not in log:
            raise InputError(f"the grid solution gives no result for {net}")
    return reports, taps


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def run(arguments):
    started = time.time()
    for path, what in ((arguments.report, "sign-off report"), (arguments.toggles, "unit toggles")):
        if not path or not os.path.isfile(path):
            raise InputError(f"the {what} {path} is missing")
    with open(arguments.report) as handle:
        report = json.load(handle)
    instances_path = arguments.instances or os.path.join(os.path.dirname(arguments.report), "power", "instances.tsv")
    if not os.path.isfile(instances_path):
        raise InputError(f"{instances_path} is missing")
    power_mw = figure(report, "power_mw")
    if power_mw is None or power_mw <= 0:
        raise InputError("the report has no figure power_mw")

    # Corner of the SRAM power
    power_dir = os.path.join(os.path.dirname(arguments.report), "power")
    if not os.path.isdir(power_dir):
        raise InputError(f"{power_dir} is missing")
    corners = set()
    for name in sorted(os.listdir(power_dir)):
        if name.endswith(".lib"):
            with open(os.path.join(power_dir, name)) as handle:
                found = re.search(r"library\s*\(\s*(\S+?)\s*\)", handle.read(4096))
            if found and found.group(1).startswith("RM_IHPSG13"):
                corners.add(re.sub(r"^RM_IHPSG13_\w+?_bm_bist_", "", found.group(1)))
    if not corners:
        raise InputError(f"{power_dir} holds no SRAM Liberty, so the SRAM power corner is unknown")
    estimate = all(corner.startswith("typ") for corner in corners)

    # Layout of the run
    inputs = report.get("inputs", {})
    named = [path for path in inputs if path.endswith(".def")]
    def_path = arguments.def_path or (named[0] if named else None)
    if not def_path or not os.path.isfile(def_path):
        raise InputError(f"the layout {def_path} of the run is missing")

    # A layout given from another folder is held to the run's only DEF.
    recorded = inputs.get(def_path) or inputs.get(os.path.relpath(def_path))
    if not recorded and len(named) == 1:
        recorded = inputs[named[0]]
    def_sha256 = sha256(def_path)
    if recorded and recorded != def_sha256:
        raise InputError(f"{def_path} has changed since the sign-off run")
    masters, _ = layout_views.read_lef(arguments.lef)
    layout = layout_views.Layout(def_path)
    unknown = sorted({master for master, _ in layout.components.values() if master not in masters})
    if unknown:
        raise InputError(f"masters without LEF: {', '.join(unknown[:5])}")
    netlist = check_domains.Netlist(layout, masters)
    unit, clock_cells = units(netlist)
    lanes = {found.group(1) for found in map(UNIT.match, layout.components)
             if found and found.group(1).startswith("g_lane")}
    expected = sorted(lanes | {f"g_bank[{index}]" for index in range(BANKS)} | {"u_crossbar", "u_pivot"}, key=natural)

    # Power window of the run
    windows = {}
    bench = [figure(report, f"bench_{name}") for name in ("factor_start_ns", "factor_end_ns")]
    if None not in bench:
        windows["report"] = tuple(bench)
    command_path = os.path.join(os.path.dirname(arguments.report), "activity", "run.log.cmd")
    if os.path.isfile(command_path):
        with open(command_path) as handle:
            command = handle.read()
        bounds = [re.search(rf"\+so_{name}_ns=([\d.]+)", command) for name in ("from", "to")]
        if None in bounds:
            raise InputError(f"{command_path} gives no window for the activity")
        windows["activity run"] = tuple(float(found.group(1)) for found in bounds)
    if not windows:
        raise InputError("the report has no figure bench_factor_start_ns and the run no activity command")

    # Clock gates and their duty in the window
    toggles = read_toggles(arguments.toggles)
    edges = toggles[2]
    behind = gated_cells(netlist)
    missing = sorted((wrapper(gate) for gate in behind if wrapper(gate) not in edges), key=natural)
    if missing:
        raise InputError(f"the trace gives no duty for the clock gate {missing[0]}"
                         + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    gates = {}
    opened = {}
    for gate, cells in behind.items():
        gated, clock = edges[wrapper(gate)]
        if gated > clock:
            raise InputError(f"the clock gate {wrapper(gate)} opens {gated} times in {clock} clock edges")
        busy = any(unit.get(cell) in expected for cell in cells)
        if busy and gated == 0:
            raise InputError(f"the clock gate {wrapper(gate)} is held open and never opens in the power "
                             f"window, so its open power is unknown")
        gates[gate] = {"cells": cells, "gated": gated, "clock": clock, "busy": busy,
                       "duty": gated / clock if clock else 0.0}
        if busy:
            for cell in cells:
                factor = clock / gated
                if cell not in opened or factor > opened[cell][0]:
                    opened[cell] = (factor, gate)
    stray = sorted(set(edges) - {wrapper(gate) for gate in behind}, key=natural)

    # Power of every instance in the window
    rows = []
    window_total = 0.0
    with open(instances_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{instances_path} has an unknown header")
        for number, line in enumerate(handle, 2):
            columns = line.rstrip("\n").split("\t")
            try:
                name = columns[0]
                internal, switching, leakage, total = (float(value) for value in columns[2:6])
            except (IndexError, ValueError):
                raise InputError(f"{instances_path} line {number} is not understood")
            if name not in layout.components:
                raise InputError(f"{name} of the power report is not in {def_path}")
            rows.append((name, internal + switching, total))
            window_total += total * 1e3
    if abs(window_total - power_mw) > POWER_TOLERANCE * power_mw:
        raise InputError(f"the instances add up to {window_total:.3f} mW and the report gives {power_mw:.3f} mW")

    resistances = sheet_resistances(arguments.lef[0])
    if not resistances:
        raise InputError(f"{arguments.lef[0]} gives no layer resistance")
    signoff_drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if found and value:
            signoff_drops[found.group(1)] = f"{float(value.group(1)):.3f}%"

    # One case a stretch length, or the window's own power alone
    stretches = [None] if arguments.window_power else arguments.stretch
    failed = []
    context = {"report": report, "expected": expected, "unit": unit, "clock_cells": clock_cells,
               "layout": layout, "def_path": def_path, "rows": rows, "resistances": resistances,
               "signoff_drops": signoff_drops, "corners": corners, "estimate": estimate,
               "toggles": toggles, "opened": opened, "added": {}, "windows": windows, "def_sha256": def_sha256}
    for cycles in stretches:
        for rule in solve_case(arguments, context, cycles):
            if rule not in failed:
                failed.append(rule)

    # Clock gates
    window_of = {name: total for name, _, total in rows}
    cases = [cycles for cycles in stretches if cycles is not None]
    print("=== Clock gates")
    print("Duty: rising edges of the gated clock over those of its clock in the power window. A gate is held "
          "open when it clocks a lane, a bank, the crossbar or the pivot unit, and every cell behind it then takes "
          "at least its window power divided by that duty.")
    print()
    print(f"{'Clock gate':<52} {'Held open':>9} {'Cells':>6} {'Edges':>11} {'Duty':>6} {'Window (mW)':>12}"
          + "".join(f" {'Added ' + str(cycles) + ' (mW)':>16}" for cycles in cases))
    sums = {cycles: 0.0 for cycles in cases}
    for gate in sorted(gates, key=lambda name: natural(wrapper(name))):
        item = gates[gate]
        window_mw = sum(window_of.get(cell, 0.0) for cell in item["cells"]) * 1e3
        line = (f"{wrapper(gate):<52} {'yes' if item['busy'] else 'no':>9} {len(item['cells']):>6} "
                f"{str(item['gated']) + '/' + str(item['clock']):>11} {item['duty']:>6.3f} {window_mw:>12.3f}")
        for cycles in cases:
            if item["busy"]:
                added = context["added"][cycles].get(gate, 0.0)
                sums[cycles] += added
                line += f" {added:>16.3f}"
            else:
                line += f" {'-':>16}"
        print(line)
    print(f"{'total':<52} {'':>9} {'':>6} {'':>11} {'':>6} {'':>12}"
          + "".join(f" {sums[cycles]:>16.3f}" for cycles in cases))
    if stray:
        print(f"{len(stray)} gates of the trace are not in the layout, first {stray[0]}")
    print()

    for rule, net, text in failed:
        print(f"FAIL {rule}/{net}: {text}")
    verdict = "FAIL" if failed else "PASS"
    print(f"check-ir-allbusy: {verdict} in {time.time() - started:.0f} s")
    return 1 if failed else 0


def solve_case(arguments, context, cycles):
    """Solve the grid at the busiest power over stretches of this many
    cycles (None: at the window's power), print the case and return its
    failures."""
    expected = context["expected"]
    layout = context["layout"]
    unit = context["unit"]
    name_of_case = "window" if cycles is None else f"{cycles} cycles"

    # Activity of the busiest stretches
    ratios, window = busiest(context["toggles"], cycles or arguments.stretch[0])
    for source, bounds in context["windows"].items():
        if max(abs(bounds[0] - window[0]), abs(bounds[1] - window[1])) > 1e-3:
            raise InputError(f"the power window is {bounds[0]} to {bounds[1]} ns in the {source} and "
                             f"{window[0]} to {window[1]} ns in the trace")
    missing = [name for name in expected if name not in ratios]
    if missing:
        raise InputError(f"the trace has no toggles of {', '.join(missing)}")
    idle = [name for name in expected if ratios[name]["ratio"] is None]
    if idle:
        raise InputError(f"{', '.join(idle)} never toggle in the power window")

    # Power of every instance at the busiest stretches
    load_factor = 1.0 if cycles is None else LOAD_FACTOR
    opened = context["opened"]
    added = context["added"].setdefault(cycles, {})
    parts = {}
    busy_rows = []
    window_total = 0.0
    busy_total = 0.0
    for name, dynamic, total in context["rows"]:
        kind = unit.get(name, "other")
        clock = name in context["clock_cells"]
        ratio = 1.0 if clock or kind not in ratios or cycles is None else ratios[kind]["ratio"]
        busy = total + dynamic * (ratio - 1.0)
        if cycles is not None and name in opened:
            factor, gate = opened[name]
            if total * factor > busy:
                added[gate] = added.get(gate, 0.0) + (total * factor - busy) * 1e3
                busy = total * factor
        key = kind if kind in ratios else ("clock" if clock else "other")
        window_mw, busy_mw = parts.get(key, (0.0, 0.0))
        parts[key] = (window_mw + total * 1e3, busy_mw + busy * 1e3)
        window_total += total * 1e3
        busy_total += busy * 1e3
        busy_rows.append((name, busy * load_factor))

    # Grid solution
    work = os.path.join(os.path.abspath(arguments.work), "window" if cycles is None else f"stretch_{cycles}")
    os.makedirs(work, exist_ok=True)
    power_path = os.path.join(work, "power.tsv")
    with open(power_path, "w") as handle:
        for name, watts in busy_rows:
            handle.write(f"{name}\t{watts:.6e}\n")
    layers_path = os.path.join(work, "layers.tsv")
    with open(layers_path, "w") as handle:
        for layer, ohms in context["resistances"].items():
            handle.write(f"{layer}\t{ohms}\n")
    reports, taps = solve(arguments, context["def_path"], power_path, layers_path, work)
    with open(os.path.join(work, "case.json"), "w") as handle:
        json.dump({"case": name_of_case, "def_sha256": context["def_sha256"], "nets": list(SUPPLIES),
                   "power_mw": busy_total * load_factor}, handle, indent=2)

    # Report
    marker = " (estimate)" if context["estimate"] else ""
    print(f"=== Case: {name_of_case}")
    print(f"Power window {window[0] / 1e3:.3f} to {window[1] / 1e3:.3f} us, as in the trace and the "
          f"{' and the '.join(context['windows'])}: {window_total:.2f} mW."
          + ("" if cycles is None else f" Busiest stretches of {cycles} cycles."))
    print(f"SRAM power corner of the sign-off run: {', '.join(sorted(context['corners']))}"
          + (". Figures rest on typical SRAM power and are estimates." if context["estimate"] else ""))
    print()
    print(f"{'Unit':<12} {'Window (mW)':>12} {'Toggles/cycle':>14} {'Busiest':>9} {'At (us)':>9} "
          f"{'Ratio':>7} {'Busy (mW)':>10}")
    for key in expected + ["clock", "other"]:
        window_mw, busy_mw = parts.get(key, (0.0, 0.0))
        if key in ratios and cycles is not None:
            item = ratios[key]
            print(f"{key:<12} {window_mw:>12.3f} {item['average']:>14.1f} {item['peak']:>9.1f} "
                  f"{item['at_us']:>9.1f} {item['ratio']:>7.3f} {busy_mw:>10.3f}")
        else:
            print(f"{key:<12} {window_mw:>12.3f} {'':>14} {'':>9} {'':>9} {'1':>7} {busy_mw:>10.3f}")
    print(f"{'total':<12} {window_total:>12.2f} {'':>14} {'':>9} {'':>9} {'':>7} {busy_total:>10.2f}")
    if cycles is None:
        print(f"Solved at the window's own power: {window_total:.2f} mW, every ratio taken as 1")
    else:
        print(f"Clock gates held open: {sum(added.values()):.2f} mW more than the busiest data alone gives")
        print(f"Solved at {LOAD_FACTOR:g} times the busiest power: {busy_total * LOAD_FACTOR:.2f} mW{marker}")
        print(f"Limit: {LIMIT_PCT:g}% on each of {' and '.join(CHECKED)} at {LOAD_FACTOR:g} times the busiest "
              f"power over {cycles} cycles")
    print()

    rule_suffix = "" if cycles is None else f"-{cycles}"
    failed = []
    print(f"{'Net':<8} {'Taps':>4} {'Power (mW)':>11} {'Drop (mV)':>10} {'Drop (%)':>9} {'Limit (%)':>10}  "
          f"{'Worst point (um)':<20} Instance there")
    for net in SUPPLIES:
        drop_v, place, instance = worst_point(os.path.join(work, f"{net}.voltage.csv"), net == "VSS")
        percent = 100.0 * reports[net]["drop_v"] / SUPPLY_V
        limit = f"{LIMIT_PCT:g}" if net in CHECKED else "-"
        verdict = ""
        if taps.get(net) != TAPS:
            failed.append(("taps", net, f"{taps.get(net, 0)} taps where the chip grid has {TAPS}"))
        if net in CHECKED:
            verdict = "ok" if percent <= LIMIT_PCT else "over"
            if percent > LIMIT_PCT and cycles is not None:
                failed.append((f"drop{rule_suffix}", net,
                               f"{percent:.3f}% over {LIMIT_PCT:g}% at {LOAD_FACTOR:g} times the busiest power "
                               f"over {cycles} cycles"))
        master = layout.components.get(instance, ("?", None))[0]
        where = f"({place[0]:.1f}, {place[1]:.1f})"
        if cycles is None:
            verdict = f"sign-off {context['signoff_drops'].get(net, '?')}"
        print(f"{net:<8} {taps.get(net, 0):>4} {reports[net]['power_w'] * 1e3:>11.3g} {drop_v * 1e3:>10.2f} "
              f"{percent:>9.3f} {limit:>10}  {where:<20} {instance} ({master}, {unit.get(instance, 'other')})"
              f"  {verdict}")
    print()
    return failed


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def selftest(arguments):
    """Each case of the folder must fail, and for its stated reason."""
    folder = arguments.selftest
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    base = [sys.executable, os.path.abspath(__file__), "--report", arguments.report,
            "--solver", arguments.solver, "--timeout", str(arguments.timeout)]
    if arguments.def_path:
        base += ["--def", arguments.def_path]
    if arguments.instances:
        base += ["--instances", arguments.instances]
    base += [argument for path in arguments.lef for argument in ("--lef", path)]

    # Power table short of one lane
    instances = arguments.instances or os.path.join(os.path.dirname(arguments.report), "power", "instances.tsv")
    short = os.path.join(work, "instances_short.tsv")
    try:
        with open(instances) as source, open(short, "w") as target:
            for line in source:
                if not line.startswith("u_trainer.g_lane[5]."):
                    target.write(line)
    except OSError as error:
        print(f"selftest: FAIL, the power table cannot be doctored: {error}")
        return 1

    # Trace without the duty of lane 5's gate
    try:
        with open(arguments.toggles) as handle:
            trace = handle.readlines()
    except OSError as error:
        print(f"selftest: FAIL, the trace cannot be doctored: {error}")
        return 1
    gate_rows = [line for line in trace if line.startswith("gate\t")]
    no_duty = os.path.join(work, "toggles_no_duty.tsv")
    dropped = [line for line in gate_rows if line.startswith(f"gate\t{DROPPED_GATE}\t")]
    if len(dropped) != 1:
        print(f"selftest: FAIL, the trace holds no duty of {DROPPED_GATE} to take out")
        return 1
    with open(no_duty, "w") as target:
        target.writelines(line for line in trace if line not in dropped)

    outcomes = []
    with open(os.path.join(folder, "cases.txt")) as handle:
        cases = [[field.strip() for field in line.split("|")]
                 for line in handle if line.strip() and not line.startswith("#")]
    for name, reason, message, options in cases:
        extra = shlex.split(options.replace("{case}", folder))
        if "--toggles" not in extra:
            extra += ["--toggles", arguments.toggles]
        extra = [{"{short_power}": short, "{no_duty}": no_duty}.get(value, value) for value in extra]

        # A case's own trace takes the gate rows of the run's trace that it lacks.
        at = extra.index("--toggles") + 1
        if extra[at].startswith(folder) and os.path.isfile(extra[at]):
            joined = os.path.join(work, f"toggles_{name}.tsv")
            with open(extra[at]) as source:
                lines = source.readlines()
            if lines and not lines[-1].endswith("\n"):
                lines[-1] += "\n"
            named = {line.split("\t")[1] for line in lines if line.startswith("gate\t")}
            with open(joined, "w") as target:
                target.writelines(lines)
                target.writelines(line for line in gate_rows if line.split("\t")[1] not in named)
            extra[at] = joined
        try:
            finished = subprocess.run(base + ["--work", os.path.join(work, name)] + extra,
                                      capture_output=True, text=True, timeout=arguments.timeout + 600)
            output = finished.stdout + finished.stderr
            code = finished.returncode
        except subprocess.TimeoutExpired:
            output, code = "", None
        failed = {line[5:].split(":")[0] for line in output.splitlines() if line.startswith("FAIL ")}
        rejected = code not in (0, None) and failed == set(reason.split(",")) and message in output
        print(f"--- case {name}: exit {code}, must fail on {reason}" + (f" ({message})" if message else ""))
        print("\n".join(line for line in output.splitlines() if line.startswith(("===", "Limit", "FAIL", "VDD", "VSS", "check-"))))
        outcomes.append((name, rejected))
    missed = [name for name, rejected in outcomes if not rejected]
    if missed:
        print(f"selftest: FAIL, not rejected as expected: {', '.join(missed)}")
        return 1
    print(f"selftest: PASS, all {len(outcomes)} cases were rejected for their stated reasons")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Solve the supply grid with every lane and bank at its busiest.")
    parser.add_argument("--report", default="build/signoff/link_trainer/report.json")
    parser.add_argument("--instances")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--toggles", default="build/checks/ir_allbusy/toggles.tsv")
    parser.add_argument("--stretch", type=int, action="append",
                        help="length in cycles of each unit's busiest stretch, one case each (default 1024 and 256)")
    parser.add_argument("--taps", type=int, help="keep only this many taps of each rail")
    parser.add_argument("--window-power", action="store_true",
                        help="solve at the power window's own power, to compare with the sign-off drop")
    parser.add_argument("--solver", required=True, help="command line of the grid solver, OpenROAD's or the router's")
    parser.add_argument("--work", default="build/checks/ir_allbusy/solve")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--selftest")
    arguments = parser.parse_args()
    if not arguments.lef:
        parser.error("--lef is needed")
    arguments.stretch = arguments.stretch or [1024, 256]
    if arguments.selftest:
        return selftest(arguments)
    try:
        return run(arguments)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        raise


if __name__ == "__main__":
    sys.exit(main())
