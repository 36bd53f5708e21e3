#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_aon_power.py : always-on power after link-up
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_by_unit  # noqa: E402
from power_by_unit import ALWAYS_ON_GROUP, InputError  # noqa: E402

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "aon_power.tcl")
STRETCH_LINE = re.compile(r"^AON STRETCH (\S+) (\S+) (\d+) (\S+)$", re.M)
STAGES = ("design", "activity", "instances", "done")
DUT_SCOPE = "link_trainer_tb.dut"
MARKER_SCOPE = "link_trainer_tb.probe"
GATE_CELL = re.compile(r"lgcp")
SPARE = re.compile(r"^u_\w+\.spare_\w+\.")
UNANNOTATED_SHARE = 0.001
POWER_TOLERANCE = 0.01
SWITCHED_FEED = "feeding the switched domain"


# ---------------------------------------------------------------------------
# Stretch and clock edges
# ---------------------------------------------------------------------------

def read_stretch(log_path):
    if not os.path.isfile(log_path):
        raise InputError(f"the power run's log {log_path} is missing")
    with open(log_path) as handle:
        text = handle.read()
    if "BENCH FAIL" in text:
        raise InputError(f"the power run failed: {text[text.index('BENCH FAIL'):].splitlines()[0]}")
    found = STRETCH_LINE.findall(text)
    if len(found) != 1:
        raise InputError(f"{log_path} gives {len(found)} link-up stretches, where the probe prints one")
    start, end, cycles, period = found[0]
    return float(start), float(end), int(cycles), float(period)


def scan_dump(vcd_path, watched):
    """Start and end of the stretch as the probe's marker gives them, the
    core clock's rising edges inside it and those of every watched pin
    (instance, pin) of the design."""
    if not os.path.isfile(vcd_path):
        raise InputError(f"the activity file {vcd_path} is missing")
    scale = None
    scopes = []
    ids = defaultdict(list)
    marker = clock = None
    with open(vcd_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:]) + next(handle)
                found = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
                if not found:
                    raise InputError(f"{vcd_path} has a time scale that is not understood: {unit.strip()!r}")
                factor = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
                scale = int(found.group(1)) * factor
            elif words[0] == "$scope":
                scopes.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                scope = ".".join(scopes)
                name = words[4]
                if scope == MARKER_SCOPE and name == "marker":
                    marker = words[3]
                elif scope == DUT_SCOPE and name == "clk_core":
                    clock = words[3]
                elif scope.startswith(DUT_SCOPE + "."):
                    key = (scope[len(DUT_SCOPE) + 1:], name)
                    if key in watched:
                        ids[words[3]].append(key)
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            raise InputError(f"{vcd_path} has no time scale")
        if marker is None:
            raise InputError(f"{vcd_path} holds no stretch marker, so the stretch is missing")
        if clock is None:
            raise InputError(f"{vcd_path} holds no clk_core of the design")

        # Value changes
        values = {}
        edges = Counter()
        now = None
        first = last = None
        marks = []
        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                try:
                    now = int(line[1:])
                except ValueError:
                    raise InputError(f"{vcd_path}: time {line.strip()[:40]!r} is not understood")
                first = now if first is None else first
                last = now
                continue
            if head in "01xzXZ":
                code, value = line[1:].strip(), head
            elif head in "bBrR":
                continue
            elif head == "$":
                continue
            else:
                raise InputError(f"{vcd_path}: value change {line.strip()[:40]!r} is not understood")
            previous = values.get(code)
            values[code] = value
            if code == marker:
                marks.append((now, value))
            if value == "1" and previous == "0" and now is not None and marks and marks[-1][1] == "1":
                if code == clock:
                    edges["clk_core"] += 1
                for key in ids.get(code, ()):
                    edges[key] += 1
    starts = [at for at, value in marks if value == "1"]
    ends = [at for at, value in marks if value == "0" and starts and at > starts[0]]
    if not starts or not ends:
        raise InputError(f"{vcd_path} does not hold the whole stretch: the marker "
                         + ("never rises" if not starts else "never falls"))
    return starts[0] * scale, ends[0] * scale, first * scale, last * scale, edges, bool(ids)


# ---------------------------------------------------------------------------
# Power of the stretch
# ---------------------------------------------------------------------------

def run_timer(arguments, work, vcd_path):
    table = os.path.join(work, "instances.tsv")
    log_path = os.path.join(work, "timer.log")
    for path in (table, log_path):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, LEFS=",".join(os.path.abspath(path) for path in arguments.lef),
                       CELL_LIB=arguments.cell_lib, SRAM_LIB=arguments.sram_lib,
                       NETLIST=os.path.abspath(arguments.netlist), SPEF=os.path.abspath(arguments.spef),
                       CORE_PERIOD=str(arguments.core_period), REG_PERIOD=str(arguments.reg_period),
                       VCD=os.path.abspath(vcd_path), VCD_SCOPE=DUT_SCOPE.replace(".", "/"), OUT_FILE=table)
    command = shlex.split(arguments.timer) + ["-log", log_path, TCL]
    try:
        finished = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True,
                                  timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the power analysis ran past {arguments.timeout} s")
    except OSError as error:
        raise InputError(f"the power analysis did not start: {error}")
    if finished.returncode != 0:
        log = open(log_path).read() if os.path.isfile(log_path) else finished.stdout + finished.stderr
        tail = "\n".join(log.splitlines()[-8:])
        raise InputError(f"the power analysis exited {finished.returncode}:\n{tail}")
    return table, log_path


def read_timer_log(log_path):
    """Annotation counts and the design total in watts."""
    if not os.path.isfile(log_path):
        raise InputError(f"the power analysis log {log_path} is missing")
    with open(log_path) as handle:
        text = handle.read()
    for stage in STAGES:
        if not re.search(rf"^STAGE {stage}$", text, re.M):
            raise InputError(f"the power analysis log lacks its {stage} section")
    # Only the spare cells' open outputs may lack parasitics.
    drivers = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially unannotated drivers\.$",
                        text, re.M)
    if not drivers:
        raise InputError("the power analysis log lacks its parasitics annotation")
    missing = [pin for pin in drivers.group(2).split() if not SPARE.search(pin)]
    if int(drivers.group(3)) or missing or len(drivers.group(2).split()) != int(drivers.group(1)):
        raise InputError(f"the parasitics miss {len(missing)} drivers outside the spare cells "
                         f"(first {missing[0] if missing else '-'}) and {drivers.group(3)} in part")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", text, re.M)
    if not annotated or not unannotated or not total:
        raise InputError("the power analysis log lacks its annotation or its total")
    try:
        design_w = float(total.group(4))
    except ValueError:
        raise InputError(f"the power analysis total {total.group(0)!r} is not understood")
    return int(annotated.group(1)), int(unannotated.group(1)), design_w, int(drivers.group(1))


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def run(arguments):
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for path, what in ((arguments.netlist, "netlist"), (arguments.def_path, "layout"), (arguments.spef, "SPEF"),
                       (arguments.cell_lib, "cell Liberty"), (arguments.sram_lib, "SRAM Liberty"),
                       *((path, "LEF") for path in arguments.lef)):
        if not os.path.isfile(path):
            raise InputError(f"the {what} {path} is missing")

    # Stretch
    start_ns, end_ns, cycles, period = read_stretch(arguments.log)
    if abs(period - arguments.core_period) > 1e-6:
        raise InputError(f"the power run's core period is {period} ns, where the check takes {arguments.core_period} ns")
    design = power_by_unit.Design(arguments.netlist, arguments.def_path, arguments.cells)
    always_on = {name for name, group in design.domain.items() if group == ALWAYS_ON_GROUP}
    gates = sorted(name for name in always_on if GATE_CELL.search(design.cell[name]))
    taps = sorted(name for name in always_on
                  if design.unit[name] == "tap store" and design.kind[name] == "sequential")
    watched = {(name, "GCLK") for name in gates} | {(name, "CLK") for name in taps}
    dump_start, dump_end, first, last, edges, found = scan_dump(arguments.vcd, watched)
    if not found:
        raise InputError(f"{arguments.vcd} holds no clock pin of the always-on gates or tap store flops")
    if abs(dump_start - start_ns) > 0.002 or abs(dump_end - end_ns) > 0.002:
        raise InputError(f"the dump's stretch {dump_start:.3f} to {dump_end:.3f} ns is not the log's "
                         f"{start_ns:.3f} to {end_ns:.3f} ns")
    if abs(edges["clk_core"] - cycles) > 1:
        raise InputError(f"the stretch holds {edges['clk_core']} core clock edges, not {cycles}")
    if abs(dump_start - first) > 0.002 or last - dump_end > 0.002:
        raise InputError(f"the dump runs from {first:.3f} to {last:.3f} ns, beyond the stretch")

    # Power of every instance over the stretch
    if arguments.reuse:
        table, log_path = (os.path.join(arguments.reuse, name) for name in ("instances.tsv", "timer.log"))
    else:
        table, log_path = run_timer(arguments, work, arguments.vcd)
    annotated, unannotated, design_w, open_spares = read_timer_log(log_path)
    if annotated == 0 or unannotated > UNANNOTATED_SHARE * (annotated + unannotated):
        raise InputError(f"the dump annotates {annotated} pins and leaves {unannotated}")
    rows = power_by_unit.read_power_table(table, design)
    summed = sum(total for _, _, total in rows.values())
    if abs(summed - design_w) > POWER_TOLERANCE * design_w:
        raise InputError(f"the instances add up to {summed * 1e3:.3f} mW and the total is {design_w * 1e3:.3f} mW")

    # Always-on cells joined to a switched unit are buffers of its inputs.
    for name in always_on:
        if design.unit[name] not in power_by_unit.ALWAYS_ON_UNITS:
            design.unit[name] = SWITCHED_FEED
    power_by_unit.ORDER.insert(power_by_unit.ORDER.index(power_by_unit.PHYSICAL), SWITCHED_FEED)
    units = power_by_unit.tabulate(rows, design, always_on)

    # Report
    print(f"Stretch: {start_ns / 1e3:.3f} to {end_ns / 1e3:.3f} us of the power run, {cycles} core cycles of "
          f"{period:g} ns, {edges['clk_core']} core clock edges in the dump")
    print(f"Activity: {annotated} pins from the dump, {unannotated} without")
    print(f"Parasitics: every driver but {open_spares} open outputs of spare cells. Corner: "
          f"{os.path.basename(arguments.cell_lib)}, {os.path.basename(arguments.spef)}")
    print()
    sums = power_by_unit.print_units(units, "VDD power after link-up by unit")
    print()

    print("Clock edges in the stretch")
    print()
    print(f"{'Clock gate output':<60} {'Cell':<16} {'Edges':>7}")
    for name in gates:
        print(f"{name + ' GCLK':<60} {design.cell[name]:<16} {edges[(name, 'GCLK')]:>7}")
    print()
    registers = defaultdict(list)
    for name in taps:
        registers[re.sub(r"\[\d+\]|\$\w*$", "", name)].append(edges[(name, "CLK")])
    print(f"{'Tap store register':<48} {'Flops':>6} {'Clocked':>8} {'Fewest':>7} {'Most':>7}")
    for register, counts in sorted(registers.items()):
        print(f"{register:<48} {len(counts):>6} {sum(1 for count in counts if count):>8} "
              f"{min(counts):>7} {max(counts):>7}")
    print()

    total = sums["total"]
    verdict = "PASS" if total <= arguments.limit_mw else "FAIL"
    print(f"VDD after link-up: {total:.3f} mW, limit {arguments.limit_mw:.3f} mW")
    if verdict == "FAIL":
        print(f"FAIL limit: {total:.3f} mW over {arguments.limit_mw:.3f} mW")
    print(f"check-aon-power: {verdict} in {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def cut(source, target, keep):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        handle.writelines(keep(lines))


def unannotated_flop(lines):
    """The timer's log with one tap store flop's output among the drivers
    that lack parasitics."""
    doctored = []
    for line in lines:
        found = re.match(r"Found (\d+) unannotated drivers\.", line)
        if found:
            doctored.append(f"Found {int(found.group(1)) + 1} unannotated drivers.\n")
            doctored.append(" u_always_on.u_tap_store.ff_we_q$_DFF_PP0_/Q\n")
        else:
            doctored.append(line)
    return doctored


def selftest(arguments):
    """A whole run, then doctored copies of its inputs and outputs, each of
    which must fail for its stated reason."""
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    good = os.path.join(work, "good")
    os.makedirs(good)
    base = [sys.executable, os.path.abspath(__file__), "--netlist", arguments.netlist, "--def", arguments.def_path,
            "--spef", arguments.spef, "--cell-lib", arguments.cell_lib, "--sram-lib", arguments.sram_lib,
            "--core-period", str(arguments.core_period), "--reg-period", str(arguments.reg_period),
            "--limit-mw", str(arguments.limit_mw), "--timer", arguments.timer, "--cells", *arguments.cells]
    base += [argument for path in arguments.lef for argument in ("--lef", path)]
    inputs = ["--vcd", arguments.vcd, "--log", arguments.log]

    def check(name, extra):
        finished = subprocess.run(base + ["--work", os.path.join(work, name)] + extra,
                                  capture_output=True, text=True, timeout=arguments.timeout + 600)
        return finished.returncode, finished.stdout + finished.stderr

    code, output = check("good", inputs + ["--timeout", str(arguments.timeout)])
    if "VDD after link-up:" not in output:
        print(output[-2000:])
        print("selftest: FAIL, the run on the good inputs gave no figure")
        return 1
    print(next(line for line in output.splitlines() if line.startswith("VDD after link-up:")))

    # Doctored copies
    doctored = os.path.join(work, "doctored")
    os.makedirs(doctored)
    vcd_cut = os.path.join(doctored, "stretch_cut.vcd")
    with open(arguments.vcd) as handle:
        lines = handle.readlines()
    body = next(index for index, line in enumerate(lines) if line.startswith("$enddefinitions"))
    with open(vcd_cut, "w") as handle:
        handle.writelines(lines[:body + (len(lines) - body) // 2])
    del lines
    log_cut = os.path.join(doctored, "no_stretch.log")
    cut(arguments.log, log_cut, lambda lines: [line for line in lines if not line.startswith("AON STRETCH")])
    for name, keep in (("table_cut", lambda lines: lines[:len(lines) // 2]),
                       ("table_unparsed", lambda lines: lines[:11] + ["u_always_on\tsg13g2_buf_1\t1e-6\n"] + lines[11:])):
        os.makedirs(os.path.join(doctored, name))
        cut(os.path.join(good, "instances.tsv"), os.path.join(doctored, name, "instances.tsv"), keep)
        shutil.copy(os.path.join(good, "timer.log"), os.path.join(doctored, name, "timer.log"))
    os.makedirs(os.path.join(doctored, "parasitics_gap"))
    shutil.copy(os.path.join(good, "instances.tsv"), os.path.join(doctored, "parasitics_gap", "instances.tsv"))
    cut(os.path.join(good, "timer.log"), os.path.join(doctored, "parasitics_gap", "timer.log"), unannotated_flop)
    os.makedirs(os.path.join(doctored, "report_cut"))
    shutil.copy(os.path.join(good, "instances.tsv"), os.path.join(doctored, "report_cut", "instances.tsv"))
    cut(os.path.join(good, "timer.log"), os.path.join(doctored, "report_cut", "timer.log"),
        lambda lines: lines[:next(index for index, line in enumerate(lines) if line.startswith("STAGE instances"))])

    cases = (
        ("stretch_cut", "does not hold the whole stretch", ["--vcd", vcd_cut, "--log", arguments.log]),
        ("no_stretch", "gives 0 link-up stretches", ["--vcd", arguments.vcd, "--log", log_cut]),
        ("no_activity", "activity file", ["--vcd", os.path.join(doctored, "absent.vcd"), "--log", arguments.log]),
        ("table_cut", "instances of the netlist", inputs + ["--reuse", os.path.join(doctored, "table_cut")]),
        ("table_unparsed", "line 12 is not understood", inputs + ["--reuse", os.path.join(doctored, "table_unparsed")]),
        ("parasitics_gap", "miss 1 drivers outside the spare cells",
         inputs + ["--reuse", os.path.join(doctored, "parasitics_gap")]),
        ("report_cut", "lacks its instances section", inputs + ["--reuse", os.path.join(doctored, "report_cut")]),
        ("timeout", "ran past 5 s", inputs + ["--timeout", "5"]),
    )
    missed = []
    for name, message, extra in cases:
        code, output = check(name, extra)
        failure = next((line for line in output.splitlines() if "FAIL" in line), "")
        rejected = code not in (0, None) and message in failure
        print(f"--- case {name}: exit {code}, must fail with '{message}'")
        print(f"    {failure}")
        if not rejected:
            missed.append(name)
    if missed:
        print(f"selftest: FAIL, not rejected as expected: {', '.join(missed)}")
        return 1
    print(f"selftest: PASS, all {len(cases)} cases were rejected for their stated reasons")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Always-on power over the link-up stretch of the power run.")
    parser.add_argument("--vcd", required=True, help="dump of the stretch")
    parser.add_argument("--log", required=True, help="log of the power run, with the probe's stretch line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--spef", required=True, help="parasitics at the typical corner")
    parser.add_argument("--cell-lib", required=True, help="typical Liberty of the cells")
    parser.add_argument("--sram-lib", required=True, help="typical Liberty of the SRAM")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--core-period", type=float, required=True)
    parser.add_argument("--reg-period", type=float, required=True)
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--timer", required=True, help="command line of OpenROAD")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default="build/checks/aon_power/power")
    parser.add_argument("--reuse", help="folder of an earlier power analysis to tabulate again")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if not arguments.lef:
        parser.error("--lef is needed")
    try:
        return selftest(arguments) if arguments.selftest else run(arguments)
    except InputError as error:
        print(f"FAIL input: {error}")
        print("check-aon-power: FAIL")
        return 1
    except subprocess.TimeoutExpired:
        print("FAIL input: a self-test case ran past its time")
        return 1


if __name__ == "__main__":
    sys.exit(main())
