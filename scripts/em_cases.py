#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# em_cases.py : grid currents in scan shift and after link-up
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_aon_power  # noqa: E402
import power_by_unit  # noqa: E402
from power_by_unit import ALWAYS_ON_GROUP, InputError  # noqa: E402

SUPPLY_V = 1.2
TIMER_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "aon_power.tcl")
SOLVER_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_allbusy.tcl")
SCAN_LINE = re.compile(r"^SCAN STRETCH (\S+) (\S+) (\d+) (\S+)$", re.M)
SCAN_SCOPE = "scan_power_tb/dut"
POWER_TOLERANCE = 0.01


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sheet_resistances(tech_lef):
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
    if not values:
        raise InputError(f"{tech_lef} gives no layer resistance")
    return values


# ---------------------------------------------------------------------------
# Power of a stretch
# ---------------------------------------------------------------------------

def scan_power(arguments, work):
    """Power of every instance over the dumped shift stretch."""
    if not os.path.isfile(arguments.log):
        raise InputError(f"the shift run's log {arguments.log} is missing")
    with open(arguments.log) as handle:
        text = handle.read()
    if "SCAN POWER FAIL" in text:
        raise InputError(f"the shift run failed: {text[text.index('SCAN POWER FAIL'):].splitlines()[0]}")
    found = SCAN_LINE.findall(text)
    if len(found) != 1:
        raise InputError(f"{arguments.log} gives {len(found)} shift stretches, where the bench prints one")
    start, end, cycles, period = found[0]
    if not os.path.isfile(arguments.vcd):
        raise InputError(f"the shift dump {arguments.vcd} is missing")

    table = os.path.join(work, "instances.tsv")
    log_path = os.path.join(work, "timer.log")
    for path in (table, log_path):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, LEFS=",".join(os.path.abspath(path) for path in arguments.lef),
                       CELL_LIB=arguments.cell_lib, SRAM_LIB=arguments.sram_lib,
                       NETLIST=os.path.abspath(arguments.netlist), SPEF=os.path.abspath(arguments.spef),
                       CORE_PERIOD=period, REG_PERIOD=period, VCD=os.path.abspath(arguments.vcd),
                       VCD_SCOPE=SCAN_SCOPE, OUT_FILE=table)
    command = shlex.split(arguments.timer) + ["-log", log_path, TIMER_TCL]
    try:
        finished = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True,
                                  timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the power analysis ran past {arguments.timeout} s")
    if finished.returncode != 0:
        log = open(log_path).read() if os.path.isfile(log_path) else finished.stdout + finished.stderr
        raise InputError(f"the power analysis exited {finished.returncode}:\n" + "\n".join(log.splitlines()[-8:]))
    annotated, unannotated, design_w, _ = check_aon_power.read_timer_log(log_path)
    if annotated == 0 or unannotated > check_aon_power.UNANNOTATED_SHARE * (annotated + unannotated):
        raise InputError(f"the dump annotates {annotated} pins and leaves {unannotated}")
    stretch = {"start_ns": float(start), "end_ns": float(end), "cycles": int(cycles), "period_ns": float(period),
               "annotated_pins": annotated, "unannotated_pins": unannotated}
    return table, design_w, stretch


# ---------------------------------------------------------------------------
# Grid solution
# ---------------------------------------------------------------------------

def solve(arguments, work, powers, nets):
    power_path = os.path.join(work, "power.tsv")
    with open(power_path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts:.6e}\n")
    layers_path = os.path.join(work, "layers.tsv")
    with open(layers_path, "w") as handle:
        for layer, ohms in sheet_resistances(arguments.lef[0]).items():
            handle.write(f"{layer}\t{ohms}\n")
    log_path = os.path.join(work, "solve.log")
    command = shlex.split(arguments.solver) + ["-log", log_path, SOLVER_TCL]
    environment = dict(os.environ, DEF=os.path.abspath(arguments.def_path), POWER_FILE=power_path,
                       LEFS=",".join(os.path.abspath(path) for path in arguments.lef), LAYER_FILE=layers_path,
                       OUT_DIR=work, NETS=",".join(nets), SUPPLY_V=str(SUPPLY_V), TAPS_KEPT="0")
    try:
        finished = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True,
                                  timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the grid solution ran past {arguments.timeout} s")
    log = open(log_path).read() if os.path.isfile(log_path) else finished.stdout
    if finished.returncode != 0:
        raise InputError(f"the grid solution exited {finished.returncode}:\n" + "\n".join(log.splitlines()[-8:]))
    for net in nets:
        if f"SOLVED {net}" not in log or not os.path.isfile(os.path.join(work, f"{net}.current.csv")):
            raise InputError(f"the grid solution gives no currents of {net}")


def run(arguments):
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.endswith((".csv", ".json")):
            os.remove(os.path.join(work, name))
    for path in [arguments.def_path, arguments.netlist] + arguments.lef:
        if not path or not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    design = power_by_unit.Design(arguments.netlist, arguments.def_path, arguments.cells)

    if arguments.case == "scan":
        table, design_w, stretch = scan_power(arguments, work)
        rows = power_by_unit.read_power_table(table, design)
        nets = ["VDD", "VDD_TRN", "VSS"]
        powers = {name: total for name, (_, _, total) in rows.items()}
    else:
        table = arguments.instances
        rows = power_by_unit.read_power_table(table, design)
        design_w = sum(total for _, _, total in rows.values())
        stretch = {"instances": os.path.abspath(table)}

        # The switched supply is off: only always-on cells draw current.
        nets = ["VDD", "VSS"]
        powers = {name: (total if design.domain[name] == ALWAYS_ON_GROUP else 0.0)
                  for name, (_, _, total) in rows.items()}
    summed = sum(total for _, _, total in rows.values())
    if abs(summed - design_w) > POWER_TOLERANCE * design_w:
        raise InputError(f"the instances add up to {summed * 1e3:.3f} mW and the total is {design_w * 1e3:.3f} mW")

    by_domain = {}
    for name, watts in powers.items():
        domain = design.domain[name]
        by_domain[domain] = by_domain.get(domain, 0.0) + watts
    solve(arguments, work, powers, nets)
    record = {"case": arguments.case, "def_sha256": sha256(arguments.def_path), "nets": nets,
              "power_mw": sum(powers.values()) * 1e3,
              "power_by_domain_mw": {domain: watts * 1e3 for domain, watts in sorted(by_domain.items())},
              "stretch": stretch}
    with open(os.path.join(work, "case.json"), "w") as handle:
        json.dump(record, handle, indent=2)
    print(f"case {arguments.case}: {record['power_mw']:.3f} mW solved on {', '.join(nets)} "
          f"({', '.join(f'{domain} {mw:.3f} mW' for domain, mw in record['power_by_domain_mw'].items())}) "
          f"in {time.time() - started:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Solve the grid's currents in scan shift or after link-up.")
    parser.add_argument("case", choices=("scan", "trainer_off"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--vcd", help="shift dump (scan)")
    parser.add_argument("--log", help="shift run's log (scan)")
    parser.add_argument("--spef")
    parser.add_argument("--cell-lib")
    parser.add_argument("--sram-lib")
    parser.add_argument("--timer", default="openroad -exit -no_splash -threads 4")
    parser.add_argument("--instances", help="instance power after link-up (trainer_off)")
    parser.add_argument("--solver", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    if arguments.case == "scan" and not all((arguments.vcd, arguments.log, arguments.spef, arguments.cell_lib,
                                             arguments.sram_lib)):
        parser.error("scan needs --vcd, --log, --spef, --cell-lib and --sram-lib")
    if arguments.case == "trainer_off" and not arguments.instances:
        parser.error("trainer_off needs --instances")
    try:
        return run(arguments)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
