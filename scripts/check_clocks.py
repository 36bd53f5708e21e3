#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clocks.py : clock skew, insertion delay and slew by group
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "fast")
DOMAINS = {
    "always_on": "clk_core, always-on sinks",
    "switched": "trainer_clk, switched sinks",
    "sram": "SRAM clock pins",
    "register_clock": "clk_reg sinks",
}
INTERFACES = ("rx_smp", "rx_byte", "ff_tap", "tx_pilot", "tx_byte", "fb_tap",
              "reg_in", "reg_out", "pwr_done", "scan_in", "scan_out")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TIMEOUT = 1800


# ---------------------------------------------------------------------------
# Clock-path slew limits in the constraints
# ---------------------------------------------------------------------------

def sdc_files(path, found=None):
    """The SDC and every constraint file that it sources, in order."""
    found = [] if found is None else found
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    found.append(path)
    folder = os.path.dirname(path)
    with open(path) as handle:
        for line in handle:
            command = line.split("#", 1)[0].strip()
            if not command.startswith("source "):
                continue
            local = re.search(r"\[file dirname \[info script\]\]\s+([\w.\-/]+)\]", command)
            if local:
                sdc_files(os.path.join(folder, local.group(1)), found)
            elif re.fullmatch(r"source\s+/opt/signoff/sdc\.tcl", command):
                continue
            else:
                target = command.split(None, 1)[1]
                if "[" in target or "$" in target:
                    raise ValueError(f"{path}: cannot follow '{command}'")
                sdc_files(target if os.path.isabs(target) else os.path.join(os.getcwd(), target), found)
    return found


def clock_slew_limits(sdc_paths):
    """Clock name to the least set_max_transition -clock_path over every mode."""
    limits = {}
    for sdc in sdc_paths:
        text = "".join(open(path).read() for path in sdc_files(sdc))
        text = re.sub(r"\\\n", " ", text)
        clocks = set(re.findall(r"create_clock\s.*?-name\s+(\S+)", text))
        for line in text.splitlines():
            command = line.split("#", 1)[0]
            if "set_max_transition" not in command or "-clock_path" not in command:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?(\d+(?:\.\d*)?(?:[eE]-?\d+)?)\s", command + " ")
            if not value:
                raise ValueError(f"{sdc}: cannot read the limit in '{command.strip()}'")
            if "[all_clocks]" in command:
                targets = clocks
            else:
                named = re.search(r"\[get_clocks\s+(\{[^}]*\}|\S+?)\]", command)
                if not named:
                    raise ValueError(f"{sdc}: cannot read the clocks in '{command.strip()}'")
                targets = set(named.group(1).strip("{}").split())
            for clock in targets:
                limits[clock] = min(limits.get(clock, float("inf")), float(value.group(1)))
    return limits


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def measure(mode, sdc, corner, arguments, limits, folder):
    result = os.path.join(folder, f"{mode}.{corner}.txt")
    environment = dict(os.environ, BUILD_DIR=os.path.abspath(folder), CORNER=corner,
                       DEF=os.path.abspath(arguments.def_path), SDC=sdc,
                       SPEF=os.path.abspath(os.path.join(arguments.spef_dir, f"{corner}.spef")),
                       CLOCK_SLEW_LIMITS=" ".join(f"{clock}:{limit}" for clock, limit in sorted(limits.items())))
    command = ["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads),
               os.path.join(SCRIPTS, "clock_trees.tcl")]
    with open(result, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            handle.write("ERROR timed out\n")
    return result


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

def read_result(path):
    entry = {"domains": {}, "ports": [], "slews": {}, "over": [], "errors": [], "done": False, "annotation": None}
    if not os.path.isfile(path):
        entry["errors"].append("no result")
        return entry
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DOMAIN" and len(words) in (3, 7):
                entry["domains"][words[1]] = [int(words[2])] + [float(value) for value in words[3:]]
            elif words[0] == "PORT" and len(words) in (5, 9):
                entry["ports"].append((words[1], int(words[2]), words[3], int(words[4]),
                                       [float(value) for value in words[5:]]))
            elif words[0] == "SLEW" and len(words) >= 6:
                entry["slews"][words[1]] = (int(words[2]), float(words[3]), float(words[4]), int(words[5]),
                                            words[6] if len(words) > 6 else "")
            elif words[0] == "OVER":
                entry["over"].append(line.strip())
            elif words[0] == "ANNOTATION" and len(words) == 3:
                entry["annotation"] = (int(words[1]), int(words[2]))
            elif words[0] == "DONE":
                entry["done"] = True
            elif words[0] == "ERROR" or line.startswith("[ERROR") or line.startswith("Error"):
                entry["errors"].append(line.strip())
    return entry


def judge(modes, folder, limits):
    problems = []
    results = {}
    for mode in modes:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}.{corner}.txt")
            entry = read_result(path)
            results[(mode, corner)] = entry
            where = f"{mode} {corner}"
            if not os.path.isfile(path):
                problems.append(f"{where}: corner not run")
                continue
            problems += [f"{where}: {error}" for error in entry["errors"][:3]]
            if not entry["done"]:
                problems.append(f"{where}: result incomplete")
            if entry["annotation"] != (0, 0):
                problems.append(f"{where}: the parasitics do not fit the layout (unannotated and partly annotated "
                                f"drivers: {entry['annotation']})")
            for group in DOMAINS:
                figures = entry["domains"].get(group)
                if figures is None:
                    problems.append(f"{where}: no domain section {group}")
                elif figures[0] == 0:
                    problems.append(f"{where}: domain {group} has no sink")
            named = {port[0] for port in entry["ports"]}
            problems += [f"{where}: no port section {name}" for name in INTERFACES if name not in named]
            for clock, limit in limits.items():
                slew = entry["slews"].get(clock)
                if slew is None:
                    problems.append(f"{where}: no slew section for {clock}")
                elif slew[0] == 0:
                    problems.append(f"{where}: no pin of the {clock} tree was measured")
                elif slew[3]:
                    problems.append(f"{where}: {slew[3]} pins of the {clock} tree over {limit:g} ns, "
                                    f"worst {slew[1]:.3f} ns at {slew[4]}")
    return results, problems


def print_tables(results, limits):
    print("Clock trees by domain (late arrivals at the sinks, ns)")
    print(f"{'Mode':<12} {'Corner':<6} {'Group':<28} {'Sinks':>6} {'Min':>7} {'Mean':>7} {'Max':>7} {'Skew':>7}")
    for (mode, corner), entry in results.items():
        for group, title in DOMAINS.items():
            figures = entry["domains"].get(group)
            if figures and figures[0]:
                print(f"{mode:<12} {corner:<6} {title:<28} {figures[0]:>6} "
                      + " ".join(f"{value:>7.3f}" for value in figures[1:]))
            else:
                print(f"{mode:<12} {corner:<6} {title:<28} {'-':>6}")
    print()
    print("Registers of each interface (late arrivals at their clock pins, ns)")
    print(f"{'Mode':<12} {'Corner':<6} {'Interface':<10} {'Ports':>6} {'Clock':<9} {'Regs':>6} "
          f"{'Min':>7} {'Mean':>7} {'Max':>7} {'Skew':>7}")
    for (mode, corner), entry in results.items():
        for name, ports, clock, count, figures in entry["ports"]:
            values = " ".join(f"{value:>7.3f}" for value in figures) if count else f"{'-':>7}"
            print(f"{mode:<12} {corner:<6} {name:<10} {ports:>6} {clock:<9} {count:>6} {values}")
    print()
    if not limits:
        print("Clock-path slew: no constraint sets set_max_transition -clock_path, so none is measured")
        return
    print("Clock-path slew (every pin of each tree, ns)")
    print(f"{'Mode':<12} {'Corner':<6} {'Clock':<9} {'Pins':>6} {'Worst':>7} {'Limit':>7} {'Over':>5}  Worst pin")
    for (mode, corner), entry in results.items():
        for clock, (pins, worst, limit, over, pin) in sorted(entry["slews"].items()):
            print(f"{mode:<12} {corner:<6} {clock:<9} {pins:>6} {worst:>7.3f} {limit:>7.3f} {over:>5}  {pin}")


def run(arguments):
    started = time.time()
    modes = dict(entry.split("=", 1) for entry in arguments.mode)
    try:
        limits = clock_slew_limits(modes.values())
    except ValueError as error:
        print(f"FAIL constraints: {error}")
        return 1
    folder = arguments.out
    if not arguments.judge_only:
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        missing = [path for path in [arguments.def_path] + [os.path.join(arguments.spef_dir, f"{corner}.spef")
                                                          for corner in CORNERS] if not os.path.isfile(path)]
        if missing:
            print("FAIL input: missing " + ", ".join(missing))
            return 1
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(measure, mode, sdc, corner, arguments, limits, folder)
                    for mode, sdc in modes.items() for corner in CORNERS]
            for job in jobs:
                job.result()
    results, problems = judge(modes, folder, limits)
    print_tables(results, limits)
    print()
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"check-clocks: {verdict} in {time.time() - started:.0f} s, {len(modes)} mode" + ("s" if len(modes) != 1 else "")
          + f" at {len(CORNERS)} corners")
    return 1 if problems else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def selftest(arguments):
    """Both doctored cases must be rejected: a corner missing from the results, and a clock-path slew limit that
    the tree cannot meet."""
    case = arguments.selftest
    outcomes = []
    missing = subprocess.run(
        [sys.executable, os.path.abspath(__file__), "--judge-only", "--out", os.path.join(case, "missing_corner"),
         "--mode", "trainer_on=constraints/trainer_on.sdc"], capture_output=True, text=True, timeout=60)
    print(missing.stdout, end="")
    outcomes.append(("missing corner", missing.returncode != 0 and "fast: corner not run" in missing.stdout))
    tight = subprocess.run(
        [sys.executable, os.path.abspath(__file__), "--def", arguments.def_path, "--spef-dir", arguments.spef_dir,
         "--out", arguments.out, "--threads", str(arguments.threads), "--jobs", str(arguments.jobs),
         "--mode", f"tight_slew={os.path.join(case, 'tight_slew.sdc')}"], capture_output=True, text=True,
        timeout=2 * TIMEOUT)
    print(tight.stdout, end="")
    outcomes.append(("clock-path slew", tight.returncode != 0 and re.search(r"pins of the \S+ tree over", tight.stdout)))
    missed = [name for name, rejected in outcomes if not rejected]
    if missed:
        print("selftest: FAIL, not rejected: " + ", ".join(missed))
        return 1
    print(f"selftest: PASS, both doctored cases were rejected ({', '.join(name for name, _ in outcomes)})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Report clock skew and insertion delay by group, and check clock-path slew.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--spef-dir")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC")
    parser.add_argument("--out", default="build/checks/clocks")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--judge-only", action="store_true")
    parser.add_argument("--selftest")
    arguments = parser.parse_args()
    if arguments.selftest:
        if not (arguments.def_path and arguments.spef_dir):
            parser.error("--def and --spef-dir are needed")
        return selftest(arguments)
    if not arguments.mode:
        parser.error("--mode is needed")
    if not arguments.judge_only and not (arguments.def_path and arguments.spef_dir):
        parser.error("--def and --spef-dir are needed")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
