# ---------------------------------------------------------------------------
# cosim.py : random co-simulation of gated units against release 2.0.1
# ---------------------------------------------------------------------------
#
# Builds cosim_tb.sv with release 2.0.1's tap store and register port (taken
# from git, patched as prove_gating.py patches them, and renamed) beside the
# work tree's gated ones, and runs it for each seed. Any difference at an
# output, or too few writes and answers to mean anything, fails the run.
# --mutant write-block builds the tap store without the write-enable in its
# north half gate, and --mutant status the register port whose status hold
# gate misses its first load. Both must fail.
#
# Usage: python3 tests/gating/cosim.py [--seeds 1,2] [--cycles N]
#   [--mutant write-block|status] [--out DIR]

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from prove_gating import release_text

ROOT = Path(__file__).resolve().parent.parent.parent
RTL = ROOT / "rtl"
MUTANTS = {
    "write-block": ("tap_store.sv", ".enable      (((ff_we | ff_we_q) & write_enable) | reset_open),",
                    ".enable      ((ff_we | ff_we_q) | reset_open),"),
    "status": ("register_port.sv", ".enable      (status_toggle_q ~^ status_ack_seen),",
               ".enable      (status_toggle_q),"),
}


def release_copy(name, out):
    text = release_text(f"{name}.sv")
    path = out / f"{name}_release.sv"
    path.write_text(re.sub(rf"\bmodule\s+{name}\b", f"module {name}_release", text, count=1))
    return path


def main():
    parser = argparse.ArgumentParser(description="gated units against release 2.0.1 in simulation")
    parser.add_argument("--seeds", default="1,2,3,4")
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating_cosim")
    arguments = parser.parse_args()
    out = arguments.out / (arguments.mutant or "design")
    out.mkdir(parents=True, exist_ok=True)

    units = {name: RTL / name for name in ("tap_store.sv", "register_port.sv")}
    if arguments.mutant:
        name, old, new = MUTANTS[arguments.mutant]
        text = units[name].read_text()
        if text.count(old) != 1:
            raise SystemExit(f"the mutant's text is found {text.count(old)} times in {name}")
        units[name] = out / name
        units[name].write_text(text.replace(old, new))

    sources = [release_copy("tap_store", out), release_copy("register_port", out),
               units["tap_store.sv"], units["register_port.sv"], RTL / "synchronizer.sv", RTL / "clock_gate.sv",
               ROOT / "tests" / "unit" / "cell_models.sv", Path(__file__).parent / "cosim_tb.sv"]
    build = ["verilator", "--binary", "--timing", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "cosim_tb", "-Mdir", str(out / "obj")] + [str(s) for s in sources]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"build failed, see {out / 'build.log'}")

    failed = 0
    for seed in arguments.seeds.split(","):
        run = subprocess.run([str(out / "obj" / "Vcosim_tb"), f"+seed={seed}", f"+cycles={arguments.cycles}"],
                             capture_output=True, text=True)
        (out / f"seed_{seed}.log").write_text(run.stdout + run.stderr)
        summary = [line for line in run.stdout.splitlines() if line.startswith(("cosim", "MISMATCH"))]
        passed = run.returncode == 0 and "COSIM PASS" in run.stdout
        print(f"seed {seed}: {'pass' if passed else 'FAIL'}; " + "; ".join(summary[:3]), flush=True)
        failed += not passed
    print(f"{len(arguments.seeds.split(',')) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
