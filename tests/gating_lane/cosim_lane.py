# ---------------------------------------------------------------------------
# cosim_lane.py : random co-simulation of the gated and 2.0.1 lanes
# ---------------------------------------------------------------------------
#
# A simulation, not a proof: release 2.0.1's lane (commit 3137646, renamed
# lane_reference) and the checkout's gated lane run side by side in Verilator
# on the same random commands, NOPs with first or last among them, with rare
# resets at any point of a cycle. The result ports are compared twice in
# every cycle. A self-test lane whose wake and drain ignore first and last on
# a NOP must be caught, or the script fails.
#
# Usage: python3 tests/gating_lane/cosim_lane.py [--cycles N] [--seed S]
#        [--out DIR]

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RELEASE = "3137646"

sys.path.insert(0, str(HERE))
from prove_lane import NOP_FLAGS_IGNORED, apply  # noqa: E402


def build(work, mutant):
    work.mkdir(parents=True, exist_ok=True)
    reference = subprocess.run(["git", "show", f"{RELEASE}:rtl/lane.sv"], cwd=ROOT, check=True,
                               capture_output=True, text=True).stdout
    reference = reference.replace("module lane (", "module lane_reference (", 1)
    (work / "reference_lane.sv").write_text(reference)
    gated = (ROOT / "rtl" / "lane.sv").read_text()
    if mutant:
        gated = apply(gated, NOP_FLAGS_IGNORED, "self-test")
    (work / "gated_lane.sv").write_text(gated)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
               "--build-jobs", "2", "--top-module", "lane_cosim_tb", "-Mdir", str(work / "obj"),
               "-o", "cosim"]
    if mutant:
        command.append("+define+IGNORE_NOP_FLAGS")
    command += [str(ROOT / "tests" / "unit" / "cell_models.sv"), str(ROOT / "rtl" / "clock_gate.sv"),
                str(work / "reference_lane.sv"), str(work / "gated_lane.sv"), str(HERE / "lane_cosim_tb.sv")]
    with open(work / "build.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return work / "obj" / "cosim"


def run(binary, cycles, seed):
    process = subprocess.run([str(binary), f"+cycles={cycles}", f"+verilator+seed+{seed}"],
                             capture_output=True, text=True)
    lines = [line for line in process.stdout.splitlines() if line.startswith("lane co-simulation")]
    summary = lines[0] if lines else "no summary"
    passed = process.returncode == 0 and any(line.endswith("PASSED") for line in lines)
    return passed, summary, process.stdout


def main():
    parser = argparse.ArgumentParser(description="random co-simulation of the gated and 2.0.1 lanes")
    parser.add_argument("--cycles", type=int, default=2000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating_lane" / "cosim")
    arguments = parser.parse_args()
    if shutil.which("verilator") is None:
        raise SystemExit("verilator not found")
    failed = False

    # Self-test first: the fault of an idle NOP with first and last
    binary = build(arguments.out / "selftest", mutant=True)
    passed, summary, output = run(binary, 200000, arguments.seed)
    (arguments.out / "selftest" / "run.log").write_text(output)
    print(f"selftest  {'not caught' if passed else 'caught'}; {summary}", flush=True)
    if passed:
        failed = True

    binary = build(arguments.out / "gated", mutant=False)
    passed, summary, output = run(binary, arguments.cycles, arguments.seed)
    (arguments.out / "gated" / "run.log").write_text(output)
    print(f"gated     {'equal' if passed else 'different'}; {summary}", flush=True)
    if not passed:
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
