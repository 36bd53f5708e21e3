# ---------------------------------------------------------------------------
# prove_lane.py : gated lane against release 2.0.1's lane
# ---------------------------------------------------------------------------
#
# The miter holds release 2.0.1's lane (commit 3137646) and the gated lane of
# the checkout. Both see the same free inputs in every cycle, rst_n included,
# and start from zero. The lane inputs come from registers on the clock, as
# they do from train_control, and wake is the same register's decode of the
# command (not a NOP, or first or last). A free input can open the gate
# further, to cover any enable that only opens it more often.
#
# The two partial products are cut out as shared free inputs. That is sound
# only where both copies multiply the same operands whenever a multiply is in
# the operand stage, so the miter also compares that flag and those operands.
#
# Clock gate models:
#
#   enable  (default) one implicit clock, and each gated register loads on
#           an edge only where wake, drain or scan_en was set before it. The
#           latch gives exactly that wherever the enable changes only after
#           rising edges, as it does here, where it comes from registers of
#           the same clock.
#   latch   the kit cell's latch and AND with the clock as a free input and
#           multiclock on, so the gated registers see exactly the edges that
#           the latch lets through. It takes more than twice the state.
#
# Engines:
#
#   induction  (default) bmc to a fixed depth, then smtbmc's k-induction with
#              Yices. Both copies also bring out their pipeline state: each
#              stage's contents wherever the stage holds a command (the data
#              of an idle stage are free), the accumulator and the result,
#              and the miter asserts them equal. It also asserts that the
#              gated copy has drain set under every live stage and wake under
#              every command, and that an idle addend stage of either copy
#              adds nothing. Each is a property of a correct gated lane, and
#              together they make the equality inductive.
#   pdr        bmc, then ABC's pdr on the port equality alone.
#
# A self-test lane whose wake and drain ignore first and last on a NOP must
# be found to change the result port by bmc, or the script fails. Undecided
# is never a pass. Depths count solver steps; a clock cycle takes two in the
# latch model.
#
# Usage: python3 tests/gating_lane/prove_lane.py [--model enable|latch]
#        [--engine induction|pdr] [--depth N] [--prove-seconds S]
#        [--out DIR] [--only proof|selftest]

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
  output logic [47:0]        operands,
  output logic [387:0]       view,
  output logic [1:0]         fault,
  output logic               reference_fault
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
  logic               view_fault;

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
    .view             (view),
    .view_fault       (view_fault),
    .result           (result)
  );

  assign fault = {fault};
  assign reference_fault = {reference_fault};

  assign multiply = cut_multiply;
  assign operands = cut_multiply ? cut_operands : '0;

endmodule
"""


# Both copies on the same free inputs, every output compared in every step
TOP = """
module miter_top (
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
  input  logic signed [35:0] cut_product_high
);
  logic [23:0]  gold_result;
  logic         gold_multiply;
  logic [47:0]  gold_operands;
  logic [387:0] gold_view;
  logic [1:0]   gold_fault;
  logic         gold_reference_fault;
  logic [23:0]  gate_result;
  logic         gate_multiply;
  logic [47:0]  gate_operands;
  logic [387:0] gate_view;
  logic [1:0]   gate_fault;
  logic         gate_reference_fault;

  miter_gold u_gold (.result(gold_result), .multiply(gold_multiply), .operands(gold_operands),
                     .view(gold_view), .fault(gold_fault), .reference_fault(gold_reference_fault), .*);
  miter_gate u_gate (.result(gate_result), .multiply(gate_multiply), .operands(gate_operands),
                     .view(gate_view), .fault(gate_fault), .reference_fault(gate_reference_fault), .*);

  always_comb begin
    assert (gold_result == gate_result);
    assert (gold_multiply == gate_multiply);
    assert (gold_operands == gate_operands);
    assert (gold_view == gate_view);
    assert (gate_fault == 2'b00);
    assert (gold_reference_fault == 1'b0);
  end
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


VIEW = """
    // State for the miter
    logic [1:0] view_addend_kind;
    logic [1:0] view_round_kind;
    logic       view_operand_live;
    logic       view_product_live;
    logic       view_addend_live;

    assign view_addend_kind = {addend_kind};
    assign view_round_kind = {round_kind};
    assign view_operand_live = (operand_op != NOP) || operand_first || operand_last;
    assign view_addend_live = (view_addend_kind != 2'd0) || addend_clear || addend_last;
    assign view_product_live = (product_op != NOP) || product_first || product_last;
    assign view = {{
        view_operand_live ? {{operand_op, operand_first, operand_last, operand_lag, operand_a, operand_result,
                              multiplier, operand_samples, operand_window}} : 158'd0,
        view_product_live ? {{product_op, product_first, product_last, product_low, product_high, side}} : 102'd0,
        view_addend_kind, addend_clear, addend_last, addend_negate, addend,
        round_last, round_last ? view_round_kind : 2'd0,
        accumulator,
        result
    }};
    assign view_fault = {fault};
"""


def kind_of(name):
    return f"(({name} == NOP) ? 2'd0 : ({name} == SCALE) ? 2'd2 : ({name} == CORR) ? 2'd3 : 2'd1)"


def add_view(text, gated):
    fields = {"addend_kind": "addend_kind" if gated else kind_of("addend_op"),
              "round_kind": "round_kind" if gated else kind_of("round_op"),
              "fault": "(!view_addend_live && ((addend != '0) || addend_negate))"
                       + (" || ((operand_live || product_live || addend_live || round_last) && !drain)" if gated else "")}
    text = apply(text, [("\nendmodule", VIEW.format(**fields) + "\nendmodule")], "add_view")
    return apply(text, [("    output logic signed [47:0] cut_operands,",
                         "    output logic signed [47:0] cut_operands,\n"
                         "    output logic [387:0]       view,\n"
                         "    output logic               view_fault,")], "add_view")


def load_enable(text):
    # Every register block of the gated clock moves to the free-running
    # clock and loads only where the gate's enable is set.
    found = re.search(r"clock_gate u_clock_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                      r"\.test_enable \(scan_en\),\s*\.gated_clk\s*\(lane_clk\)\s*\);", text, re.S)
    if not found:
        raise SystemExit("lane clock gate not found")
    text = text.replace(found.group(0), f"assign lane_open = {found.group(1)} || scan_en;\n"
                        "    assign lane_clk = clk;")
    text = text.replace("    logic lane_clk;\n", "    logic lane_clk;\n    logic lane_open;\n", 1)
    pieces = text.split("always_ff @(posedge lane_clk or negedge rst_n) begin")
    if len(pieces) < 2:
        raise SystemExit("no register of the lane clock")
    for index in range(1, len(pieces)):
        piece = pieces[index]
        if "\n        end else begin" in piece.split("\n    end\n")[0]:
            piece = piece.replace("\n        end else begin", "\n        end else if (lane_open) begin", 1)
        else:
            piece = re.sub(r"\n        end else if \((.*?)\) begin",
                           lambda m: f"\n        end else if (lane_open && ({m.group(1)})) begin", piece, 1)
        pieces[index] = piece
    return "always_ff @(posedge clk or negedge rst_n) begin".join(pieces)


def build_sources(work, mutant, model, engine):
    reference = subprocess.run(["git", "show", f"{RELEASE}:rtl/lane.sv"], cwd=ROOT, check=True,
                               capture_output=True, text=True).stdout
    gated = (ROOT / "rtl" / "lane.sv").read_text()
    wake_decode = "(op_in != 3'd0) || first_in || last_in || wake_extra"
    if mutant:
        gated = apply(gated, NOP_FLAGS_IGNORED, "self-test")
        wake_decode = "(op_in != 3'd0) || wake_extra"
    if model == "enable":
        gated = load_enable(gated)
    reference = cut_products(reference, "lane_reference")
    gated = cut_products(gated, "lane_gated")
    # Each copy's own invariants go to a port that the other copy ties low
    wrappers = WRAPPER.format(name="miter_gold", lane="lane_reference", gate_ports="", wake_decode="1'b0",
                              fault="2'b00", reference_fault="view_fault")
    wrappers += WRAPPER.format(name="miter_gate", lane="lane_gated", wake_decode=wake_decode,
                               fault="{view_fault, ((op != 3'd0) || first || last) && !wake}",
                               reference_fault="1'b0",
                               gate_ports="\n    .scan_en          (scan_en),\n    .wake             (wake),")
    if engine == "induction":
        reference = add_view(reference, gated=False)
        gated = add_view(gated, gated=True)
    else:
        for name in ("view", "view_fault"):
            wrappers = wrappers.replace(f"    .{name:<16} ({name}),\n", "")
        wrappers = wrappers.replace("  assign fault = {view_fault,", "  assign view = '0;\n  assign fault = {1'b0,")
        wrappers = wrappers.replace("  assign reference_fault = view_fault;", "  assign reference_fault = 1'b0;")
    # The self-test must change a port, so its miter checks the ports alone
    top = TOP
    if mutant:
        top = "\n".join(line for line in TOP.splitlines() if "fault" not in line or "logic" in line
                        or ".fault" in line)
        top = top.replace("    assert (gold_view == gate_view);\n", "")
    files = {"reference_lane.sv": reference, "gated_lane.sv": gated, "wrappers.sv": wrappers, "top.sv": top}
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

def sby_text(sources, mode, seconds, depth, model, engine):
    files = "\n".join(str(s) for s in sources)
    reads = " ".join(s.name for s in sources)
    options = [f"mode {mode}", f"timeout {seconds}"]
    if model == "latch":
        options.append("multiclock on")
    if mode == "bmc":
        options.append(f"depth {depth}")
    if mode == "prove" and engine == "induction":
        options.append(f"depth {depth}")
    solver = "smtbmc yices" if (mode == "bmc" or engine == "induction") else "abc pdr"
    if engine == "induction":
        top_script = "hierarchy -top miter_top\nflatten"
    else:
        top_script = ("miter -equiv -flatten -make_assert -ignore_gold_x miter_gold miter_gate miter\n"
                      "hierarchy -top miter")
    return f"""[options]
{chr(10).join(options)}

[engines]
{solver}

[script]
read_slang {reads}
proc
{top_script}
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


def run(work, mutant, seconds, depth, model, engine):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = build_sources(work, mutant, model, engine)
    results = {}
    for mode in ("bmc", "prove"):
        limit = 1200 if mode == "bmc" else seconds
        (work / f"{mode}.sby").write_text(sby_text(sources, mode, limit, depth, model, engine))
        start = time.time()
        process = subprocess.run(["sby", "-f", f"{mode}.sby"], cwd=work, capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
        (work / f"{mode}.out").write_text(process.stdout + process.stderr)
        results[mode] = (status_of(process.stdout + process.stderr), time.time() - start)
        if results[mode][0] == "fail":
            return "different", f"{mode} finds differing outputs in {results[mode][1]:.0f} s"
    prover = "k-induction (smtbmc, Yices)" if engine == "induction" else "pdr"
    if results["prove"][0] == "pass":
        return "equal", (f"bmc to depth {depth} steps passes ({results['bmc'][1]:.0f} s); "
                         f"{prover} proves equality in {results['prove'][1]:.0f} s")
    return "undecided", (f"bmc to depth {depth} steps: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); "
                         f"{prover}: {results['prove'][0]} after {results['prove'][1]:.0f} s of {seconds} s")


def main():
    parser = argparse.ArgumentParser(description="gated lane against release 2.0.1's lane")
    parser.add_argument("--prove-seconds", type=int, default=1800)
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--only", choices=["proof", "selftest"])
    parser.add_argument("--model", choices=["latch", "enable"], default="enable")
    parser.add_argument("--engine", choices=["pdr", "induction"], default="induction")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating_lane")
    arguments = parser.parse_args()

    # The proof files name their sources from the work folder
    arguments.out = arguments.out.resolve()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    failed = False
    for name, mutant, expect in (("selftest", True, "different"), ("proof", False, "equal")):
        if arguments.only and arguments.only != name:
            continue
        verdict, detail = run(arguments.out / name, mutant, arguments.prove_seconds, arguments.depth,
                              arguments.model, arguments.engine)
        print(f"{name:<9} {arguments.model} model, {arguments.engine}, {verdict}; {detail}", flush=True)
        if verdict != expect:
            print(f"   {name} expected {expect}", flush=True)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
