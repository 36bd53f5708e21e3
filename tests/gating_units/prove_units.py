# ---------------------------------------------------------------------------
# prove_units.py : gated switched-domain units proved equal to release 2.0.1
# ---------------------------------------------------------------------------
#
# Each entry builds a miter of one unit as release 2.0.1 has it (gold, taken
# from git and renamed) against the unit of the work tree (gated), with every
# input and reset shared and free in every step, and asserts that every
# output is the same in every step. The clock gates are the kit cell's
# behavioural model, a latch transparent while the clock is low and an AND,
# and the clock is a free input (multiclock). scan_en is held at 0. Every
# register starts at zero and the clock starts low.
#
# SymbiYosys runs ABC's bmc3 to a fixed depth under a one-minute limit, then
# ABC's pdr under a time limit. A depth counts solver steps, two to a clock
# cycle. A run that gives neither answer is undecided, never a pass.
#
# The gated sequencer's vs_addr keeps 0 from a reset to the first go, where
# release 2.0.1's loads the stream's base address on the first edge, while
# vs_req is low in both. Its entry over every port must therefore be found
# changed, and a second entry compares vs_addr only with vs_req, as
# train_control takes it.
#
# Two more units see part of their inputs through the registers that
# train_control drives them from, because their gates open a cycle ahead of
# the request or hold a result only for the cycle in which it is used:
#
#   crossbar  lane_req is train_control's register of lane_req_next, reset
#             with the unit. Every other input is free.
#   pivot     sel selects RHO only in the cycle 13 edges after a take, where
#             the schedule broadcasts the root (take at offset 11, RHO at
#             offset 19, five stages of sel_line). A free sel of RHO in any
#             other cycle is replaced by ZERO. rho_out, which no unit reads,
#             is compared in that cycle alone.
#
# The pivot's seed table and its six partial products are cut out as shared
# free inputs. Each operand becomes an output that the miter compares in the
# cycle in which a take's data pass through it, so a cut that the gate could
# make unsound shows as a difference. Products off those cycles reach no
# compared output, since each stage loads on every open edge.
#
# The self-test entries are copies of a gated unit with a gate enable that
# misses one term or one edge, and must be found changed, or the script
# fails.
#
# Usage: python3 tests/gating_units/prove_units.py [--only NAME,NAME]
#   [--prove-seconds S] [--depth N] [--out DIR] [--jobs N]

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL = ROOT / "rtl"
CELLS = ROOT / "tests" / "unit" / "cell_models.sv"
RELEASE = "3137646"

# ===========================================================================
# Ports of the release 2.0.1 units
# ===========================================================================

SEQUENCER_PORTS = [
    ("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "go"), ("input", "[3:0]", "rx_rate"),
    ("output", "", "vs_req"), ("output", "[7:0]", "vs_addr"), ("input", "[23:0]", "vs_rdata"),
    ("output", "[7:0]", "tx_byte_data"), ("output", "", "tx_byte_valid"), ("output", "", "sent"),
]

SEQUENCER_READ = [port for port in SEQUENCER_PORTS if port[2] != "vs_addr"] + [("output", "[7:0]", "vs_addr_read")]

CAPTURE_PORTS = [
    ("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "arm"), ("input", "[23:0]", "rx_smp_data"),
    ("input", "", "rx_smp_valid"), ("input", "", "rx_smp_first"), ("output", "", "done"),
    ("input", "", "stream"), ("input", "[8:0]", "word"), ("output", "[25:0]", "cap_samples"),
    ("output", "[25:0]", "cap_diff"), ("output", "", "cap_valid"), ("output", "[3:0]", "ram_req"),
    ("output", "[3:0]", "ram_we"), ("output", "[3:0][7:0]", "ram_addr"), ("output", "[3:0][31:0]", "ram_wdata"),
    ("input", "[3:0][31:0]", "ram_rdata"),
]

SNR_PORTS = [
    ("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "clear"), ("input", "", "sample_valid"),
    ("input", "[25:0]", "samples"), ("input", "[25:0]", "diffs"), ("input", "", "finish"),
    ("input", "[3:0][24:0]", "cut_square"),
    ("output", "[3:0]", "rx_rate"), ("output", "[23:0]", "sigma2"), ("output", "[3:0]", "norm_shift"),
    ("output", "[34:0]", "snr_signal"), ("output", "[34:0]", "snr_noise"), ("output", "", "ready"),
]

CROSSBAR_COMMON = [
    ("input", "[13:0]", "lane_we"), ("input", "[13:0][3:0]", "lane_bank"), ("input", "[13:0][7:0]", "lane_addr"),
    ("input", "[13:0][23:0]", "lane_wdata"), ("output", "[13:0][23:0]", "lane_rdata"),
    ("output", "[23:0]", "row_data"), ("output", "[15:0]", "bank_req"), ("output", "[15:0]", "bank_we"),
    ("output", "[15:0][7:0]", "bank_addr"), ("output", "[15:0][31:0]", "bank_wdata"),
    ("input", "[15:0][31:0]", "bank_rdata"),
]
CROSSBAR_UNIT = [("input", "", "clk"), ("input", "", "rst_n"), ("input", "[13:0]", "lane_req")] + CROSSBAR_COMMON
CROSSBAR_WRAPPER = [("input", "", "clk"), ("input", "", "rst_n"), ("input", "[13:0]", "lane_req_next")] + CROSSBAR_COMMON

PIVOT_INPUTS = [
    ("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "clear"), ("input", "", "take"),
    ("input", "", "column0"), ("input", "[23:0]", "diag"), ("input", "[23:0]", "sigma2"),
    ("input", "[3:0]", "norm_shift"),
]
PIVOT_SOURCES = [
    ("input", "[23:0]", "row_data"), ("input", "[23:0]", "vs_rdata"), ("input", "[25:0]", "cap_samples"),
    ("input", "[48:0]", "cap_window"), ("input", "[23:0]", "gram_value"),
    ("input", "[16:0]", "cut_seed"), ("input", "[25:0]", "cut_square_low"), ("input", "[24:0]", "cut_square_high"),
    ("input", "[44:0]", "cut_error_low"), ("input", "[44:0]", "cut_error_high"),
    ("input", "[42:0]", "cut_step_low"), ("input", "[41:0]", "cut_step_high"),
    ("output", "[23:0]", "bcast_value"), ("output", "[25:0]", "bcast_samples"), ("output", "[48:0]", "bcast_window"),
    ("output", "", "fail"),
]
PIVOT_UNIT = PIVOT_INPUTS + [("input", "[2:0]", "sel")] + PIVOT_SOURCES + [
    ("output", "[23:0]", "rho_out"), ("output", "[145:0]", "cut_operands")]
PIVOT_WRAPPER = PIVOT_INPUTS + [("input", "[2:0]", "sel_request")] + PIVOT_SOURCES + [
    ("output", "[23:0]", "rho_due"), ("output", "[145:0]", "operands_due")]

# Four banks at a time, and the return of each pair of lanes, whose cones
# share only the requests, busy and the read valid bits
CROSSBAR_PARTS = [(f"banks_{bank}_{bank + 3}", 168,
                   f"{{bank_req[{bank + 3}:{bank}], bank_we[{bank + 3}:{bank}], bank_addr[{bank + 3}:{bank}], "
                   f"bank_wdata[{bank + 3}:{bank}]}}") for bank in range(0, 16, 4)]
CROSSBAR_PARTS += [("lanes_0_1", 72, "{lane_rdata[1:0], row_data}")]
CROSSBAR_PARTS += [(f"lanes_{lane}_{lane + 1}", 48, f"lane_rdata[{lane + 1}:{lane}]") for lane in range(2, 14, 2)]

# ===========================================================================
# Environments
# ===========================================================================

# train_control takes the sequencer's address only with its request
SEQUENCER_REQUEST = """
  logic [7:0] vs_addr;

  assign vs_addr_read = vs_req ? vs_addr : '0;
"""

CROSSBAR_REQUESTS = """
  logic [13:0] lane_req;

  // Requests as train_control registers them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_req <= '0;
    end else begin
      lane_req <= lane_req_next;
    end
  end
"""

PIVOT_SCHEDULE = """
  logic [12:0]  take_line;
  logic [2:0]   sel;
  logic [23:0]  rho_out;
  logic [145:0] cut_operands;

  // Takes seen by the schedule, cleared with the unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_line <= '0;
    end else begin
      take_line <= {take_line[11:0], take};
    end
  end

  assign sel = ((sel_request == 3'd5) && !take_line[12]) ? 3'd0 : sel_request;
  assign rho_due = take_line[12] ? rho_out : '0;

  // Operands of the cut products on a take's path
  assign operands_due = {
    take_line[3] ? cut_operands[145:124] : 22'd0,
    take_line[4] ? cut_operands[123:107] : 17'd0,
    take_line[6] ? cut_operands[106:51] : 56'd0,
    take_line[9] ? cut_operands[50:0] : 51'd0
  };
"""

# Seed table and products of the root pipeline as shared inputs. The
# seed table's indexed select would also leave x bits that ABC's AIGER
# writer refuses.
PIVOT_CUTS = [
    ("seed <= SEED[normalized[21:14]*17 +: 17];", "seed <= cut_seed;"),
    ("square_low <= seed * seed[8:0];", "square_low <= cut_square_low;"),
    ("square_high <= seed * seed[16:9];", "square_high <= cut_square_high;"),
    ("error_low <= square * normalized_s5[10:0];", "error_low <= cut_error_low;"),
    ("error_high <= square * normalized_s5[21:11];", "error_high <= cut_error_high;"),
    ("step_low <= correction * seed_s8[8:0];", "step_low <= cut_step_low;"),
    ("step_high <= correction * seed_s8[16:9];", "step_high <= cut_step_high;"),
    ("\nendmodule", "\n    assign cut_operands = {normalized, seed, square, normalized_s5, correction, "
                    "seed_s8};\n\nendmodule"),
    ("    output logic [23:0] rho_out\n",
     "    output logic [23:0] rho_out,\n"
     "    input  logic [16:0] cut_seed,\n"
     "    input  logic [25:0] cut_square_low,\n"
     "    input  logic [24:0] cut_square_high,\n"
     "    input  logic [44:0] cut_error_low,\n"
     "    input  logic [44:0] cut_error_high,\n"
     "    input  logic [42:0] cut_step_low,\n"
     "    input  logic [41:0] cut_step_high,\n"
     "    output logic [145:0] cut_operands\n"),
]

# The four squares are functions of the unit's own inputs alone, the same
# in both copies in every step, so each becomes one shared input.
SNR_CUTS = [
    ("sum_square_low         <= square(samples[12:0]);", "sum_square_low         <= cut_square[0];"),
    ("sum_square_high        <= square(samples[25:13]);", "sum_square_high        <= cut_square[1];"),
    ("difference_square_low  <= square(diffs[12:0]);", "difference_square_low  <= cut_square[2];"),
    ("difference_square_high <= square(diffs[25:13]);", "difference_square_high <= cut_square[3];"),
    ("  input  logic        finish,\n", "  input  logic        finish,\n  input  logic [3:0][24:0] cut_square,\n"),
]

# ===========================================================================
# Entries
# ===========================================================================

ENTRIES = [
    {"name": "sequencer", "unit": "sequencer", "ports": SEQUENCER_PORTS, "mutant": [], "expect": "changed",
     "what": "gated sequencer, every port (vs_addr differs from a reset to the first go)"},
    {"name": "sequencer_read", "unit": "sequencer", "ports": SEQUENCER_READ, "unit_ports": SEQUENCER_PORTS,
     "environment": SEQUENCER_REQUEST, "mutant": [],
     "what": "gated sequencer, vs_addr read with vs_req"},
    {"name": "capture", "unit": "capture", "ports": CAPTURE_PORTS, "mutant": [],
     "what": "gated capture (write and stream gates)"},
    {"name": "snr_estimator", "unit": "snr_estimator", "ports": SNR_PORTS, "both": SNR_CUTS, "mutant": [],
     "what": "gated SNR estimator (four gates)"},
    {"name": "crossbar", "unit": "crossbar", "ports": CROSSBAR_WRAPPER, "unit_ports": CROSSBAR_UNIT,
     "environment": CROSSBAR_REQUESTS, "gated_ports": ["lane_req_next"], "parts": CROSSBAR_PARTS, "mutant": [],
     "what": "gated crossbar (busy gate)"},
    {"name": "pivot_root", "unit": "pivot", "ports": PIVOT_WRAPPER, "unit_ports": PIVOT_UNIT,
     "environment": PIVOT_SCHEDULE, "both": PIVOT_CUTS, "mutant": [],
     "what": "gated pivot root pipeline"},
    {"name": "selftest-sequencer", "unit": "sequencer", "ports": SEQUENCER_READ, "unit_ports": SEQUENCER_PORTS,
     "environment": SEQUENCER_REQUEST, "expect": "changed",
     "mutant": [(".enable      (go || active),", ".enable      (active),")],
     "what": "sequencer whose stream gate misses go"},
    {"name": "selftest-capture-write", "unit": "capture", "ports": CAPTURE_PORTS, "expect": "changed",
     "mutant": [(".enable      (hunting || capturing),", ".enable      (capturing),")],
     "what": "capture whose write gate misses the hunt"},
    {"name": "selftest-capture-stream", "unit": "capture", "ports": CAPTURE_PORTS, "expect": "changed",
     "mutant": [(".enable      (read_valid[3]),", ".enable      (read_valid[2]),")],
     "what": "capture whose stream gate opens a cycle early"},
    {"name": "selftest-snr", "unit": "snr_estimator", "ports": SNR_PORTS, "both": SNR_CUTS, "expect": "changed",
     "mutant": [(".enable      (clear || word_valid),", ".enable      (word_valid),")],
     "what": "SNR estimator whose energy gate misses clear"},
    {"name": "selftest-crossbar", "unit": "crossbar", "ports": CROSSBAR_WRAPPER, "unit_ports": CROSSBAR_UNIT,
     "environment": CROSSBAR_REQUESTS, "gated_ports": ["lane_req_next"], "expect": "changed",
     "mutant": [("busy <= (|lane_req_next) || (|lane_req) || (|read_delay);",
                 "busy <= (|lane_req) || (|read_delay);")],
     "what": "crossbar whose busy misses the fan-out request"},
    {"name": "selftest-pivot", "unit": "pivot", "ports": PIVOT_WRAPPER, "unit_ports": PIVOT_UNIT,
     "environment": PIVOT_SCHEDULE, "both": PIVOT_CUTS, "expect": "changed",
     "mutant": [("localparam logic [3:0] ROOT_EDGES = 4'd12;", "localparam logic [3:0] ROOT_EDGES = 4'd11;")],
     "what": "pivot whose root gate closes one edge early"},
    {"name": "selftest-pivot-take", "unit": "pivot", "ports": PIVOT_WRAPPER, "unit_ports": PIVOT_UNIT,
     "environment": PIVOT_SCHEDULE, "both": PIVOT_CUTS, "expect": "changed",
     "mutant": [(".enable      (take || root_busy),", ".enable      (root_busy),")],
     "what": "pivot whose root gate misses take"},
]

# ===========================================================================
# Sources
# ===========================================================================


def apply(text, edits, what):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{what}: the text to edit is found {text.count(old)} times: {old[:60]!r}")
        text = text.replace(old, new)
    return text


def declarations(ports):
    return ",\n".join(f"  {direction} logic {width} {name}".replace("  ", " ").rstrip()
                      for direction, width, name in ports)


def wrapper(entry, copy, part):
    # One copy of the unit behind the entry's environment, with scan_en
    # held at 0 in the gated copy, and only the outputs of the part compared
    unit = entry["unit"]
    names = [name for _, _, name in entry.get("unit_ports", entry["ports"])]
    if copy == "gated":
        names += entry.get("gated_ports", [])
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    instance = f"{unit}_release" if copy == "gold" else unit
    scan = "" if copy == "gold" else "    .scan_en(1'b0),\n"
    ports = entry["ports"]
    outputs = ""
    if part is not None:
        ports = [port for port in ports if port[0] == "input"] + [("output", f"[{part[1] - 1}:0]", "part")]
        outputs = "".join(f"  logic {width} {name};\n" for direction, width, name in entry["ports"]
                          if direction == "output")
        outputs += f"\n  assign part = {part[2]};\n"
    return (f"module {unit}_{copy} (\n{declarations(ports)}\n);\n{outputs}{entry.get('environment', '')}\n"
            f"  {instance} u_unit (\n{scan}{connections}\n  );\nendmodule\n")


def harness(entry):
    # Every miter input stays free; only the clock starts low.
    inputs = [(width, name) for direction, width, name in entry["ports"] if direction == "input"]
    lines = ["module harness (\n" + ",\n".join(f"  input {width} {name}" for width, name in inputs)
             + ",\n  output trigger\n);"]
    lines.append("  always @* if ($initstate) assume (!clk);")
    connections = ",\n".join(f"    .in_{name}({name})" for _, name in inputs)
    lines.append(f"  miter u_miter (\n{connections},\n    .trigger(trigger)\n  );")
    lines.append("endmodule\n")
    return "\n".join(lines)


def build_sources(entry, work, part):
    unit = entry["unit"]
    gold = subprocess.run(["git", "show", f"{RELEASE}:rtl/{unit}.sv"], cwd=ROOT,
                          capture_output=True, text=True, check=True).stdout
    gold = apply(gold, entry.get("both", []), f"{entry['name']} (release)")
    gold = re.sub(rf"\bmodule\s+{unit}\b", f"module {unit}_release", gold, count=1)
    gate = apply((RTL / f"{unit}.sv").read_text(), entry.get("both", []), entry["name"])
    gate = apply(gate, entry["mutant"], entry["name"])
    paths = []
    wrappers = wrapper(entry, "gold", part) + wrapper(entry, "gated", part)
    for name, text in (("gold.sv", gold), ("gate.sv", gate), ("wrapper.sv", wrappers)):
        (work / name).write_text(text)
        paths.append(work / name)
    paths += [RTL / "clock_gate.sv", CELLS]
    (work / "harness.v").write_text(harness(entry))
    return paths


# ===========================================================================
# Runs
# ===========================================================================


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
    bmc_states = set()
    bmc_time = prove_time = 0.0
    parts = entry.get("parts", [None])
    for part in parts:
        label = "whole" if part is None else part[0]
        where = "" if part is None else f" in part {label}"
        verdict, bmc, prove = run_part(entry, base / label, part, seconds, depth)
        bmc_states.add(bmc[0])
        bmc_time += bmc[1]
        prove_time += prove[1]
        if verdict == "changed":
            engine = "bmc (ABC bmc3)" if bmc[0] == "fail" else "pdr"
            return "changed", f"{engine} finds differing outputs{where} after {bmc[1] + prove[1]:.0f} s"
        if verdict == "undecided":
            return "undecided", (f"bmc to {depth} steps {bmc[0]}{where} ({bmc[1]:.0f} s), "
                                 f"pdr {prove[0]} after {prove[1]:.0f} s of a {seconds} s limit")
    count = "" if parts == [None] else f"{len(parts)} parts; "
    return "proved", (f"{count}bmc to {depth} steps {'/'.join(sorted(bmc_states))} ({bmc_time:.0f} s); "
                      f"pdr proves equality in {prove_time:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="gated switched-domain units against release 2.0.1")
    parser.add_argument("--only", default="", help="entries by name, with commas")
    parser.add_argument("--prove-seconds", type=int, default=1800)
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=1, help="entries run side by side, at most 3")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating_units")
    arguments = parser.parse_args()

    # The proof files name their sources from the work folder
    arguments.out = arguments.out.resolve()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    if not 1 <= arguments.jobs <= 3:
        raise SystemExit("--jobs must be 1 to 3")
    chosen = [e for e in ENTRIES if not arguments.only or e["name"] in arguments.only.split(",")]
    if not chosen:
        raise SystemExit("no entry chosen")

    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, entry, arguments.out, arguments.prove_seconds, arguments.depth)
                   for entry in chosen]
        failed = False
        for entry, future in zip(chosen, futures):
            verdict, detail = future.result()
            print(f"{entry['name']:<24} {entry['what']}: {verdict}; {detail}", flush=True)
            expected = entry.get("expect", "proved")
            if verdict != expected:
                print(f"   {entry['name']} expected {expected}", flush=True)
                failed = True
    print(f"total {time.time() - start:.0f} s", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
