# ---------------------------------------------------------------------------
# prove_lane.py : gated lane against release 2.0.1's lane
# ---------------------------------------------------------------------------
#
# The miter holds release 2.0.1's lane (commit 3137646) and the gated lane of
# the checkout. Both see the same free inputs in every cycle, rst_n included,
# and start from zero. The clock gate is the kit cell's latch and AND, the
# clock is a free input, and SymbiYosys runs with multiclock on, so the gated
# flops see exactly the edges that the latch lets through.
#
# The lane inputs come from registers on the free-running clock, as they do
# from train_control, and wake is the same register's decode of the command
# (not a NOP, or first or last). A free input can open the gate further, to
# cover any enable that only opens it more often.
#
# The two partial products are cut out as shared free inputs. That is sound
# only where both copies multiply the same operands whenever a multiply is in
# the operand stage, so the miter also compares that flag and those operands.
#
# Runs: smtbmc with Yices to a fixed depth of solver steps (a clock cycle
# takes two), then ABC's pdr under a time limit.
# A self-test lane whose wake and drain ignore first and last on a NOP must
# be found different, or the script fails. Undecided is never a pass.
#
# Usage: python3 tests/gating_lane/prove_lane.py [--prove-seconds S]
#        [--depth N] [--out DIR] [--only proof|selftest]

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RELEASE = "3137646"
CELLS = ROOT / "tests" / "unit" / "cell_models.sv"

# ===========================================================================
# Sources
# ===========================================================================

# The finding's fault: the gate opens for commands that are not NOPs alone.
NOP_FLAGS_IGNORED = [
    ("assign operand_live = (operand_op != NOP) || operand_first || operand_last;",
     "assign operand_live = (operand_op != NOP);"),
    ("assign product_live = (product_op != NOP) || product_first || product_last;",
     "assign product_live = (product_op != NOP);"),
    ("assign addend_live = (addend_kind != KIND_IDLE) || addend_clear || addend_last;",
     "assign addend_live = (addend_kind != KIND_IDLE);"),
]

WRAPPER = """
module {name} (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wake_extra,
  input  logic [2:0]         op_in,
  input  logic               first_in,
  input  logic               last_in,
  input  logic [5:0]         lag_in,
  input  logic [23:0]        a_in,
  input  logic [23:0]        b_in,
  input  logic [25:0]        samples_in,
  input  logic [48:0]        window_in,
  input  logic signed [36:0] cut_product_low,
  input  logic signed [35:0] cut_product_high,
  output logic [23:0]        result,
  output logic               multiply,
  output logic [47:0]        operands
);

  // Command registers as train_control holds them
  logic        wake;
  logic [2:0]  op;
  logic        first;
  logic        last;
  logic [5:0]  lag;
  logic [23:0] a;
  logic [23:0] b;
  logic [25:0] samples;
  logic [48:0] window;

  always_ff @(posedge clk) begin
    wake <= {wake_decode};
    op <= op_in;
    first <= first_in;
    last <= last_in;
    lag <= lag_in;
    a <= a_in;
    b <= b_in;
    samples <= samples_in;
    window <= window_in;
  end

  logic               cut_multiply;
  logic signed [47:0] cut_operands;

  {lane} u_lane (
    .clk              (clk),
    .rst_n            (rst_n),{gate_ports}
    .op               (op),
    .first            (first),
    .last             (last),
    .lag              (lag),
    .a                (a),
    .b                (b),
    .samples          (samples),
    .window           (window),
    .cut_product_low  (cut_product_low),
    .cut_product_high (cut_product_high),
    .cut_multiply     (cut_multiply),
    .cut_operands     (cut_operands),
    .result           (result)
  );

  assign multiply = cut_multiply;
  assign operands = cut_multiply ? cut_operands : '0;

endmodule
"""


def apply(text, edits, what):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{what}: the text to edit is found {text.count(old)} times: {old[:60]!r}")
        text = text.replace(old, new)
    return text


def cut_products(text, module):
    # Both partial products become shared free inputs, and the operand
    # stage's multiply flag and operands are brought out for the miter.
    text = apply(text, [("assign product_low_next = multiplicand * multiplier_low;",
                         "assign product_low_next = cut_product_low;\n"
                         "    assign cut_multiply = (operand_op == MSUB) || (operand_op == MADD) || (operand_op == SCALE);\n"
                         "    assign cut_operands = {multiplicand, multiplier};"),
                        ("assign product_high_next = multiplicand * multiplier_high;",
                         "assign product_high_next = cut_product_high;")], "cut_products")
    new = re.sub(r"module lane\s*\(", f"module {module} (\n"
                 "    input  logic signed [36:0] cut_product_low,\n"
                 "    input  logic signed [35:0] cut_product_high,\n"
                 "    output logic               cut_multiply,\n"
                 "    output logic signed [47:0] cut_operands,", text, 1)
    if new == text:
        raise SystemExit("module lane not found")
    return new


def build_sources(work, mutant):
    reference = subprocess.run(["git", "show", f"{RELEASE}:rtl/lane.sv"], cwd=ROOT, check=True,
                               capture_output=True, text=True).stdout
    gated = (ROOT / "rtl" / "lane.sv").read_text()
    wake_decode = "(op_in != 3'd0) || first_in || last_in || wake_extra"
    if mutant:
        gated = apply(gated, NOP_FLAGS_IGNORED, "self-test")
        wake_decode = "(op_in != 3'd0) || wake_extra"
    files = {
        "reference_lane.sv": cut_products(reference, "lane_reference"),
        "gated_lane.sv": cut_products(gated, "lane_gated"),
        "wrappers.sv": WRAPPER.format(name="miter_gold", lane="lane_reference", gate_ports="",
                                      wake_decode="1'b0")
        + WRAPPER.format(name="miter_gate", lane="lane_gated", wake_decode=wake_decode,
                         gate_ports="\n    .scan_en          (scan_en),\n    .wake             (wake),"),
    }
    sources = []
    for name, text in files.items():
        path = work / name
        path.write_text(text)
        sources.append(path)
    sources.append(work / "clock_gate.sv")
    shutil.copy(ROOT / "rtl" / "clock_gate.sv", sources[-1])
    sources.append(work / "cell_models.sv")
    shutil.copy(CELLS, sources[-1])
    return sources


# ===========================================================================
# Runs
# ===========================================================================

def sby_text(sources, mode, seconds, depth):
    files = "\n".join(str(s) for s in sources)
    reads = " ".join(s.name for s in sources)
    options = [f"mode {mode}", "multiclock on", f"timeout {seconds}"]
    if mode == "bmc":
        options.append(f"depth {depth}")
    engine = "smtbmc yices" if mode == "bmc" else "abc pdr"
    return f"""[options]
{chr(10).join(options)}

[engines]
{engine}

[script]
read_slang {reads}
proc
miter -equiv -flatten -make_assert -ignore_gold_x miter_gold miter_gate miter
hierarchy -top miter
zinit -all
opt_clean

[files]
{files}
"""


def status_of(output):
    status = "error"
    for line in output.splitlines():
        found = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", line)
        if found:
            status = found.group(1).lower()
    return status


def run(work, mutant, seconds, depth):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = build_sources(work, mutant)
    results = {}
    for mode in ("bmc", "prove"):
        limit = 1200 if mode == "bmc" else seconds
        (work / f"{mode}.sby").write_text(sby_text(sources, mode, limit, depth))
        start = time.time()
        process = subprocess.run(["sby", "-f", f"{mode}.sby"], cwd=work, capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
        (work / f"{mode}.out").write_text(process.stdout + process.stderr)
        results[mode] = (status_of(process.stdout + process.stderr), time.time() - start)
        if results[mode][0] == "fail":
            return "different", f"{mode} finds differing outputs in {results[mode][1]:.0f} s"
    if results["prove"][0] == "pass":
        return "equal", (f"bmc to depth {depth} steps passes ({results['bmc'][1]:.0f} s); "
                         f"pdr proves equality in {results['prove'][1]:.0f} s")
    return "undecided", (f"bmc to depth {depth} steps: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); "
                         f"pdr: {results['prove'][0]} after {results['prove'][1]:.0f} s of {seconds} s")


def main():
    parser = argparse.ArgumentParser(description="gated lane against release 2.0.1's lane")
    parser.add_argument("--prove-seconds", type=int, default=1800)
    parser.add_argument("--depth", type=int, default=14)
    parser.add_argument("--only", choices=["proof", "selftest"])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating_lane")
    arguments = parser.parse_args()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    failed = False
    for name, mutant, expect in (("selftest", True, "different"), ("proof", False, "equal")):
        if arguments.only and arguments.only != name:
            continue
        verdict, detail = run(arguments.out / name, mutant, arguments.prove_seconds, arguments.depth)
        print(f"{name:<9} {verdict}; {detail}", flush=True)
        if verdict != expect:
            print(f"   {name} expected {expect}", flush=True)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
