# ---------------------------------------------------------------------------
# prove_gating.py : gated always-on units proved equal to release 2.0.1
# ---------------------------------------------------------------------------
#
# Each entry builds a miter of one unit as release 2.0.1 has it (gold, taken
# from git and renamed) against the unit of the work tree (gate), with every
# input and every reset shared and free in every step, and asserts that every
# output is the same in every step. The clock gates are the kit cell's
# behavioural model, a latch transparent while the clock is low and an AND,
# and the clocks are free inputs (multiclock), so a gate opens on exactly the
# edges that the cell opens on. scan_en is held at 0, the functional mode
# that the gold unit describes. Every register starts at zero and every clock
# starts low, as after a power-up with the clocks running.
#
# SymbiYosys runs twice: ABC's bmc3 to a fixed depth under a one-minute
# limit (a failing assertion is a trace in which the outputs differ), then
# ABC's pdr under a time limit (a pass is a proof for every depth). A run
# that gives neither answer is undecided, never a pass.
#
# The register port's gold is release 2.0.1's with register_port.patch
# beside this script applied. The patch carries the later changes to the
# port reset, the request stage, the request word, the answer error bit and
# the status handshake, so the proof still shows that the clock gates alone
# change nothing.
#
# The tap store is proved in twelve parts of eight tap words each. A part
# compares only its own words, so the other taps fall outside its cone, and
# the twelve proofs together cover every output.
#
# The self-test entries are copies of the gated unit with a known fault and
# must be found changed, or the script fails.
#
# Usage: python3 tests/gating/prove_gating.py [--only NAME,NAME]
#   [--prove-seconds S] [--depth N] [--out DIR]

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL = ROOT / "rtl"
CELLS = ROOT / "tests" / "unit" / "cell_models.sv"
RELEASE = "3137646"

TAP_PARTS = [(half, first, first + 7) for half in ("ff_tap", "fb_tap") for first in range(0, 48, 8)]

TAP_PORTS = [
    ("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "write_enable"),
    ("input", "", "ff_we"), ("input", "[5:0]", "ff_index"), ("input", "[15:0]", "ff_data"),
    ("output", "[767:0]", "ff_tap"),
    ("input", "", "fb_we"), ("input", "[5:0]", "fb_index"), ("input", "[15:0]", "fb_data"),
    ("output", "[767:0]", "fb_tap"),
]

PORT_PORTS = [
    ("input", "", "clk_reg"), ("input", "", "rst_reg_n"), ("input", "", "test_mode"),
    ("input", "", "reg_req"), ("input", "", "reg_we"), ("input", "[11:0]", "reg_addr"),
    ("input", "[31:0]", "reg_wdata"), ("output", "", "reg_ack"), ("output", "", "reg_err"),
    ("output", "[31:0]", "reg_rdata"),
    ("input", "", "clk_core"), ("input", "", "core_reset_n"), ("input", "", "isolation"),
    ("input", "", "switched_ready"), ("input", "", "pwr_done"), ("input", "", "ff_valid"),
    ("input", "", "fb_valid"), ("input", "", "stream_sent"), ("input", "[3:0]", "rx_rate"),
    ("input", "[3:0]", "tx_rate"), ("input", "[3:0]", "ff_shift"),
    ("output", "", "bridge_req"), ("output", "", "bridge_we"), ("output", "[7:0]", "bridge_addr"),
    ("output", "[31:0]", "bridge_wdata"), ("input", "", "bridge_ack"), ("input", "[31:0]", "bridge_rdata"),
]

ENTRIES = [
    {"name": "tap_store", "unit": "tap_store", "ports": TAP_PORTS, "clocks": ["clk"],
     "files": ["tap_store.sv"], "shared": [], "parts": TAP_PARTS, "mutant": [],
     "what": "gated tap store against release 2.0.1's"},
    {"name": "register_port", "unit": "register_port", "ports": PORT_PORTS, "clocks": ["clk_reg", "clk_core"],
     "files": ["register_port.sv"], "shared": ["synchronizer.sv"], "mutant": [],
     "what": "gated register port against release 2.0.1's, patched"},
    {"name": "selftest-write-block", "unit": "tap_store", "ports": TAP_PORTS, "clocks": ["clk"],
     "files": ["tap_store.sv"], "shared": [], "parts": TAP_PARTS[:6], "expect": "changed",
     "mutant": [(".enable      (((ff_we | ff_we_q) & write_enable) | reset_open),", ".enable      ((ff_we | ff_we_q) | reset_open),")],
     "what": "tap store whose north taps lose the write-enable"},
    {"name": "selftest-write-bit", "unit": "tap_store", "ports": TAP_PORTS, "clocks": ["clk"],
     "files": ["tap_store.sv"], "shared": [], "parts": TAP_PARTS[6:], "expect": "changed",
     "mutant": [(".enable      ((fb_select_q[tap] & fb_we_q) | reset_open),", ".enable      (fb_select_q[tap] | reset_open),")],
     "what": "tap store whose south tap gates lose the write bit"},
    {"name": "selftest-status", "unit": "register_port", "ports": PORT_PORTS, "clocks": ["clk_reg", "clk_core"],
     "files": ["register_port.sv"], "shared": ["synchronizer.sv"], "expect": "changed",
     "mutant": [(".enable      (status_toggle_q ~^ status_ack_seen),", ".enable      (status_toggle_q),")],
     "what": "register port whose status hold gate misses the first load"},
]


def apply(text, edits, what):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{what}: the text to edit is found {text.count(old)} times: {old[:60]!r}")
        text = text.replace(old, new)
    return text


def patched(text, patch):
    # Unified diff of one file, applied with exact context
    old = text.splitlines(keepends=True)
    new = []
    cursor = 0
    lines = patch.read_text().splitlines(keepends=True)
    index = 0
    while index < len(lines):
        hunk = re.match(r"@@ -(\d+)(?:,\d+)? \+\d+(?:,\d+)? @@", lines[index])
        index += 1
        if not hunk:
            continue
        start = int(hunk.group(1)) - 1
        if start < cursor:
            raise SystemExit(f"{patch.name}: hunks out of order")
        new += old[cursor:start]
        cursor = start
        while index < len(lines) and lines[index][:1] in (" ", "-", "+"):
            tag, line = lines[index][0], lines[index][1:]
            if tag != "+":
                if cursor >= len(old) or old[cursor] != line:
                    raise SystemExit(f"{patch.name} does not apply at line {cursor + 1}")
                cursor += 1
            if tag != "-":
                new.append(line)
            index += 1
    return "".join(new + old[cursor:])


def release_text(name):
    # A unit of release 2.0.1, with its patch where one stands beside this script
    text = subprocess.run(["git", "show", f"{RELEASE}:rtl/{name}"], cwd=ROOT,
                          capture_output=True, text=True, check=True).stdout
    patch = HERE / (Path(name).stem + ".patch")
    if patch.is_file():
        text = patched(text, patch)
    return text


def declarations(ports):
    return ",\n".join(f"  {direction} logic {width} {name}".replace("  ", " ").rstrip()
                      for direction, width, name in ports)


def wrapper(entry, copy, part):
    # One copy of the unit with the inputs of the gold unit, scan_en held at
    # 0 in the gated copy, and only the outputs of the part compared.
    unit = entry["unit"]
    inputs = [port for port in entry["ports"] if port[0] == "input"]
    wires = "".join(f"  logic {width} {name};\n" for direction, width, name in entry["ports"] if direction == "output")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in entry["ports"])
    instance = f"{unit}_release" if copy == "gold" else unit
    scan = "" if copy == "gold" else "    .scan_en(1'b0),\n"
    if part is None:
        outputs = [port for port in entry["ports"] if port[0] == "output"]
        return (f"module {unit}_{copy} (\n{declarations(entry['ports'])}\n);\n"
                f"  {instance} u_unit (\n{scan}{connections}\n  );\nendmodule\n")
    name, low, high = part
    width = (high - low + 1) * 16
    ports = declarations(inputs + [("output", f"[{width - 1}:0]", "part")])
    return (f"module {unit}_{copy} (\n{ports}\n);\n{wires}"
            f"  {instance} u_unit (\n{scan}{connections}\n  );\n"
            f"  assign part = {name}[{high * 16 + 15}:{low * 16}];\nendmodule\n")


def harness(entry):
    # Every miter input stays free; only the clocks start low.
    inputs = [(width, name) for direction, width, name in entry["ports"] if direction == "input"]
    lines = [f"module harness (\n" + ",\n".join(f"  input {width} {name}" for width, name in inputs)
             + ",\n  output trigger\n);"]
    clocks = " && ".join(f"!{clock}" for clock in entry["clocks"])
    lines.append(f"  always @* if ($initstate) assume ({clocks});")
    connections = ",\n".join(f"    .in_{name}({name})" for _, name in inputs)
    lines.append(f"  miter u_miter (\n{connections},\n    .trigger(trigger)\n  );")
    lines.append("endmodule\n")
    return "\n".join(lines)


def build_sources(entry, work, part):
    unit = entry["unit"]
    gold = release_text(entry["files"][0])
    gold = re.sub(rf"\bmodule\s+{unit}\b", f"module {unit}_release", gold, count=1)
    gate = apply((RTL / entry["files"][0]).read_text(), entry["mutant"], entry["name"])
    paths = []
    wrappers = wrapper(entry, "gold", part) + wrapper(entry, "gated", part)
    for name, text in (("gold.sv", gold), ("gate.sv", gate), ("wrapper.sv", wrappers)):
        (work / name).write_text(text)
        paths.append(work / name)
    paths += [RTL / name for name in entry["shared"]] + [RTL / "clock_gate.sv", CELLS]
    (work / "harness.v").write_text(harness(entry))
    return paths


def sby_text(entry, sources, mode, seconds, depth):
    unit = entry["unit"]
    options = [f"mode {mode}", "multiclock on"] + ([f"depth {depth}"] if mode == "bmc" else [])
    engine = "abc bmc3" if mode == "bmc" else "abc pdr"
    files = "\n".join(str(s) for s in sources + [Path("harness.v")])
    reads = " ".join(s.name for s in sources)
    return f"""[options]
{chr(10).join(options)}
timeout {seconds}

[engines]
{engine}

[script]
read_slang --ignore-assertions --top {unit}_gold --top {unit}_gated {reads}
proc
miter -equiv -flatten -make_assert -ignore_gold_x {unit}_gold {unit}_gated miter
read_verilog -formal harness.v
proc
hierarchy -top harness
flatten
zinit -all
opt_clean

[files]
{files}
"""


def status_of(process):
    status = "error"
    for line in (process.stdout + process.stderr).splitlines():
        found = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", line)
        if found:
            status = found.group(1).lower()
    return status


def run_part(entry, work, part, seconds, depth):
    work.mkdir(parents=True)
    sources = build_sources(entry, work, part)
    results = {}
    for mode in ("bmc", "prove"):
        limit = min(seconds, 60) if mode == "bmc" else seconds
        (work / f"{mode}.sby").write_text(sby_text(entry, sources, mode, limit, depth))
        start = time.time()
        process = subprocess.run(["sby", "-f", f"{mode}.sby"], cwd=work, capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
        (work / f"{mode}.out").write_text(process.stdout + process.stderr)
        results[mode] = (status_of(process), time.time() - start)
        if results[mode][0] == "fail":
            break
    bmc = results["bmc"]
    prove = results.get("prove", ("not run", 0))
    if "fail" in (bmc[0], prove[0]):
        verdict = "changed"
    elif prove[0] == "pass":
        verdict = "proved"
    else:
        verdict = "undecided"
    return verdict, bmc, prove


def run(entry, out, seconds, depth):
    # A unit with parts is proved part by part: each part compares some
    # outputs, and the rest of the unit falls away outside their cone.
    base = out / entry["name"]
    shutil.rmtree(base, ignore_errors=True)
    verdicts = []
    bmc_states = set()
    bmc_time = prove_time = 0.0
    for part in entry.get("parts", [None]):
        label = "whole" if part is None else f"{part[0]}_{part[1]}_{part[2]}"
        verdict, bmc, prove = run_part(entry, base / label, part, seconds, depth)
        bmc_states.add(bmc[0])
        bmc_time += bmc[1]
        prove_time += prove[1]
        verdicts.append(verdict)
        if verdict == "changed":
            engine = "bmc (ABC bmc3)" if bmc[0] == "fail" else "pdr"
            return "changed", f"{engine} finds differing outputs in part {label} after {bmc[1] + prove[1]:.0f} s"
        if verdict == "undecided":
            return "undecided", (f"part {label}: bmc to {depth} steps {bmc[0]} ({bmc[1]:.0f} s), "
                                 f"pdr {prove[0]} after {prove[1]:.0f} s of a {seconds} s limit")
    return "proved", (f"{len(verdicts)} part(s); bmc to {depth} steps: {'/'.join(sorted(bmc_states))} "
                      f"({bmc_time:.0f} s); pdr proves equality in {prove_time:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="gated always-on units against release 2.0.1")
    parser.add_argument("--only", default="", help="entries by name, with commas")
    parser.add_argument("--prove-seconds", type=int, default=1800)
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating")
    arguments = parser.parse_args()

    # The proof files name their sources from the work folder
    arguments.out = arguments.out.resolve()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    chosen = [e for e in ENTRIES if not arguments.only or e["name"] in arguments.only.split(",")]
    if not chosen:
        raise SystemExit("no entry chosen")
    failed = False
    for entry in chosen:
        verdict, detail = run(entry, arguments.out, arguments.prove_seconds, arguments.depth)
        print(f"{entry['name']:<21} {entry['what']}: {verdict}; {detail}", flush=True)
        expected = entry.get("expect", "proved")
        if verdict != expected:
            print(f"   {entry['name']} expected {expected}", flush=True)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
