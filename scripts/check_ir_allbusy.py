#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_ir_allbusy.py : static drop scaled to all lanes and banks busy
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_domains  # noqa: E402
import layout_views  # noqa: E402

# 2% at 1.25 times the all-busy power
LIMIT_PCT = 2.0
LOAD_FACTOR = 1.25
BAR_PCT = LIMIT_PCT / LOAD_FACTOR

SUPPLIES = ("VDD", "VDD_TRN", "VSS")
LANE_DUTY_WORD = 5
BANK_DUTY_WORD = 6
LANES_WORD = 9
LANE = re.compile(r"u_trainer\.g_lane\[(\d+)\]\.")
BANK = re.compile(r"u_trainer\.g_bank\[(\d+)\]\.")
SYNTHESIZED = re.compile(r"_\d+_")
POWER_TOLERANCE = 0.01


def fail(message):
    print(f"FAIL input: {message}")
    return 1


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


# ---------------------------------------------------------------------------
# Units of the flat netlist
# ---------------------------------------------------------------------------

def units(netlist):
    """Lane, bank or other for every cell, and the set of clock-tree cells.

    Registers and macros carry their unit in the name. Other cells join the
    unit that most of their loads are in, else that of their drivers.
    """
    layout = netlist.layout
    clock_cells = {netlist.driver[net][0] for net, use in layout.net_use.items()
                   if use == "CLOCK" and net in netlist.driver and netlist.driver[net][0] != "PIN"}
    unit = {}
    for instance in layout.components:
        if LANE.match(instance):
            unit[instance] = "lane"
        elif BANK.match(instance):
            unit[instance] = "bank"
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


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def run(arguments):
    started = time.time()
    report_path = arguments.report
    if not os.path.isfile(report_path):
        return fail(f"{report_path} is missing: a whole sign-off run must come first")
    with open(report_path) as handle:
        report = json.load(handle)
    instances_path = arguments.instances or os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    if not os.path.isfile(instances_path):
        return fail(f"{instances_path} is missing")
    if not os.path.isfile(arguments.expected):
        return fail(f"{arguments.expected} is missing")

    # Figures of the sign-off run
    power_mw = figure(report, "power_mw")
    if power_mw is None or power_mw <= 0:
        return fail("the report has no figure power_mw")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        return fail("the report has no ir check")
    drops = {}
    for item in ir.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.eE+-]+)\s*%", item.get("text", ""))
        if found and value and item.get("status") != "error":
            drops[found.group(1)] = float(value.group(1))
    missing = [net for net in SUPPLIES if net not in drops]
    if missing:
        return fail(f"the ir check gives no drop for {', '.join(missing)}")

    # Duty in the power window
    with open(arguments.expected) as handle:
        words = [int(line.strip(), 16) for line in handle if line.strip()]
    if len(words) <= LANES_WORD:
        return fail(f"{arguments.expected} has {len(words)} words")
    lane_duty = words[LANE_DUTY_WORD] / 1000.0
    bank_duty = words[BANK_DUTY_WORD] / 1000.0
    if not (0 < lane_duty <= 1 and 0 < bank_duty <= 1):
        return fail(f"duties {lane_duty} and {bank_duty} are out of range")
    for name, duty in (("lane", lane_duty), ("bank", bank_duty)):
        printed = next((figure(report, key) for key in report.get("figures", {}) if key.endswith(f"factor_{name}_duty")), None)
        if printed is not None and abs(printed - duty) > 0.0015:
            return fail(f"the workload printed a {name} duty of {printed}, the case gives {duty}")

    # Layout of the run
    def_path = arguments.def_path
    if not def_path:
        named = [path for path in report.get("inputs", {}) if path.endswith(".def")]
        def_path = named[0] if named else None
    if not def_path or not os.path.isfile(def_path):
        return fail(f"the layout {def_path} of the run is missing")
    recorded = report.get("inputs", {}).get(def_path) or report.get("inputs", {}).get(os.path.relpath(def_path))
    if recorded and recorded != sha256(def_path):
        return fail(f"{def_path} has changed since the sign-off run")
    masters, _ = layout_views.read_lef(arguments.lef)
    layout = layout_views.Layout(def_path)
    unknown = sorted({master for master, _ in layout.components.values() if master not in masters})
    if unknown:
        return fail(f"masters without LEF: {', '.join(unknown[:5])}")
    netlist = check_domains.Netlist(layout, masters)
    lanes = {LANE.match(name).group(1) for name in layout.components if LANE.match(name)}
    if len(lanes) != words[LANES_WORD]:
        return fail(f"the duty is for {words[LANES_WORD]} lanes and the layout has {len(lanes)}")
    supply_of = {}
    for net in ("VDD", "VDD_TRN"):
        for instance, _ in layout.connections.get(net, []):
            supply_of.setdefault(instance, set()).add(net)
    unit, clock_cells = units(netlist)

    # Power by net, at the window and with all lanes and banks busy
    window = Counter()
    busy = Counter()
    parts = Counter()
    with open(instances_path) as handle:
        header = handle.readline().strip().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            return fail(f"{instances_path} has an unknown header")
        for line in handle:
            columns = line.rstrip("\n").split("\t")
            name = columns[0]
            internal, switching, leakage, total = (float(value) * 1e3 for value in columns[2:6])
            if name not in layout.components:
                return fail(f"{name} of the power report is not in {def_path}")
            kind = unit.get(name, "other")
            if name in clock_cells:
                kind = "clock"
            duty = {"lane": lane_duty, "bank": bank_duty}.get(kind)
            extra = (internal + switching) * (1 / duty - 1) if duty else 0.0
            parts[kind] += total
            parts[f"{kind}_dynamic"] += internal + switching
            nets = supply_of.get(name, set())
            for net in nets | {"VSS"}:
                window[net] += total
                busy[net] += total + extra
    total_mw = window["VSS"]
    if abs(total_mw - power_mw) > POWER_TOLERANCE * power_mw:
        return fail(f"the instances add up to {total_mw:.3f} mW and the report gives {power_mw:.3f} mW")

    print(f"Power window: {power_mw:.2f} mW, lane duty {lane_duty:.3f}, bank duty {bank_duty:.3f}")
    print(f"{'Unit':<8} {'Power (mW)':>11} {'Dynamic (mW)':>13} {'Busy (mW)':>10}")
    for kind in ("lane", "bank", "clock", "other"):
        duty = {"lane": lane_duty, "bank": bank_duty}.get(kind)
        busy_mw = parts[kind] + (parts[f"{kind}_dynamic"] * (1 / duty - 1) if duty else 0.0)
        print(f"{kind:<8} {parts[kind]:>11.2f} {parts[f'{kind}_dynamic']:>13.2f} {busy_mw:>10.2f}")
    print(f"{'total':<8} {total_mw:>11.2f} {'':>13} {busy['VSS']:>10.2f}")
    print()

    # Drops
    failed = []
    print(f"{'Net':<8} {'Window (mW)':>12} {'Busy (mW)':>10} {'Ratio':>6} {'Drop (%)':>9} {'Busy drop (%)':>14} "
          f"{'Bar (%)':>8}")
    for net in SUPPLIES:
        if window[net] <= 0:
            failed.append(net)
            print(f"{net:<8} no cell of the power report is on this net")
            continue
        ratio = busy[net] / window[net]
        scaled = drops[net] * ratio
        verdict = "ok" if scaled <= BAR_PCT else "over"
        if scaled > BAR_PCT:
            failed.append(net)
        print(f"{net:<8} {window[net]:>12.2f} {busy[net]:>10.2f} {ratio:>6.3f} {drops[net]:>9.3f} {scaled:>14.3f} "
              f"{BAR_PCT:>8.2f}  {verdict}")
    print()
    for net in failed:
        print(f"FAIL drop/{net}: over {BAR_PCT:g}% with all lanes and banks busy "
              f"({LIMIT_PCT:g}% at {LOAD_FACTOR:g} times that power)")
    verdict = "FAIL" if failed else "PASS"
    print(f"check-ir-allbusy: {verdict} in {time.time() - started:.0f} s")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def selftest(folder, expected_hex, lef_paths):
    lef_arguments = [argument for path in lef_paths for argument in ("--lef", path)]
    with open(os.path.join(folder, "expected.txt")) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    outcomes = []
    crafted = subprocess.run(
        [sys.executable, os.path.abspath(__file__), "--report", os.path.join(folder, "report.json"),
         "--def", os.path.join(folder, "doctored.def"), "--expected", expected_hex, *lef_arguments],
        capture_output=True, text=True, timeout=120)
    print(crafted.stdout, end="")
    print(crafted.stderr, end="")
    failed = {line[5:].split(":")[0] for line in crafted.stdout.splitlines() if line.startswith("FAIL ")}
    outcomes.append(("crafted report", crafted.returncode != 0 and set(expected) == failed))
    absent = subprocess.run(
        [sys.executable, os.path.abspath(__file__), "--report", os.path.join(folder, "absent", "report.json"),
         "--expected", expected_hex, *lef_arguments], capture_output=True, text=True, timeout=60)
    print(absent.stdout, end="")
    outcomes.append(("missing report", absent.returncode != 0 and "FAIL input" in absent.stdout))
    missed = [name for name, rejected in outcomes if not rejected]
    if missed:
        print(f"selftest: FAIL, not rejected as expected ({', '.join(expected)}): " + ", ".join(missed))
        return 1
    print(f"selftest: PASS, the crafted report was rejected on {', '.join(expected)} and a missing one on its input")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scale the sign-off's static drop to all lanes and banks busy.")
    parser.add_argument("--report", default="build/signoff/link_trainer/report.json")
    parser.add_argument("--instances")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--expected", default="tests/cases/nominal/expected.hex")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--selftest")
    arguments = parser.parse_args()
    if not arguments.lef:
        parser.error("--lef is needed")
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.expected, arguments.lef)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
