# ---------------------------------------------------------------------------
# prove_survivors.py : the project's own no-change proofs of surviving mutants
# ---------------------------------------------------------------------------
#
# For each survivor of the sign-off command's mutant draw at 5.80 ns that no
# port test shows, this script builds a miter of the unit without the mutant
# (gold) and with it (gate), with every input shared and free in every cycle,
# resets included, and every register starting at zero, as the sign-off
# command's own proofs start. It asserts that every output of the unit is the
# same in every cycle, and runs SymbiYosys twice:
#
#   bmc    smtbmc with Yices to a fixed depth: a failing assertion is a trace
#          in which the unit's outputs differ, so the mutant does change the
#          unit and no proof of no change at this unit can exist;
#   prove  ABC's property-directed reachability (pdr) under a time limit: a
#          pass is a proof that the mutant changes no output of the unit in
#          any cycle.
#
# A run that ends without either answer within its limit is undecided, and
# is printed as such; it is never a pass.
#
# An entry with "reach" proves instead that an arm of one copy of the unit is
# never taken, by an assertion placed in it (bmc, then pdr).
#
# Entries marked 2.0.1 take their RTL from release 2.0.1 (commit 3137646),
# the RTL of their draw. The others take the checkout's RTL. A unit with
# clock gates keeps them as the kit cell's model, a latch transparent while
# the clock is low and an AND, with the clock a free input (multiclock), so a
# reset can also come and go between two edges, as it does while the
# trainer's clock is stopped. Its scan_en is held at 0: the RTL has no scan
# multiplexers, so an open gate in shift would not be a real path. A bmc depth
# then counts steps, two to a clock cycle.
#
# Self-test entries must come out as stated, or the script fails: copies of
# the synchronizer and of the gated sequencer with no change must be proved
# equal, the synchronizer with its output inverted and a lane whose gate
# ignores drain must be found changed, and an assertion in an arm of the
# gated capture that the first cycles can take must be found reached.
#
# Usage, from anywhere: python3 tests/survivors/prove_survivors.py
#   [--only N,N] [--prove-seconds S] [--depth N] [--out DIR]

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL = ROOT / "rtl"
CELLS = ROOT / "tests" / "unit" / "cell_models.sv"
RELEASE_2_0_1 = "3137646"

# ===========================================================================
# Entries
# ===========================================================================

# Each entry: the unit, the files it needs, edits on both copies (to cut a
# macro or products out), edits on the gate copy alone (the mutant), and
# whether the unit has more than one clock or clock gates.
SELF_TESTS = [
    {
        "number": "selftest-equal", "unit": "synchronizer", "files": ["synchronizer.sv"],
        "mutant": [], "expect": "proved",
        "what": "the synchronizer with no change",
    },
    {
        "number": "selftest-changed", "unit": "synchronizer", "files": ["synchronizer.sv"],
        "mutant": [("assign data_out = sync_q;", "assign data_out = ~sync_q;")],
        "expect": "changed",
        "what": "the synchronizer with its output inverted",
    },
    {
        "number": "selftest-reach", "unit": "capture", "files": ["capture.sv"], "gated": True,
        "reach": [("      if (arm) begin\n        hunting   <= 1'b0;",
                   "      if (arm) begin\n        assert (1'b0);\n        hunting   <= 1'b0;")],
        "expect": "reached",
        "what": "the gated capture's arm branch, which the first cycle with arm takes",
    },
    {
        "number": "selftest-gated-equal", "unit": "sequencer", "files": ["sequencer.sv"], "gated": True,
        "mutant": [], "expect": "proved",
        "what": "the gated sequencer with no change",
    },
    {
        "number": "selftest-gated-changed", "unit": "lane", "files": ["lane.sv"], "gated": True,
        "both": "cut_products",
        "mutant": [(".enable      (wake || drain),", ".enable      (wake),")],
        "expect": "changed",
        "what": "a lane whose gate ignores drain",
    },
]

# Survivors of the draw on release 2.0.1's RTL (section 7.5 of the test plan)
RELEASE_2_0_1_ENTRIES = [
    {
        "number": "0", "unit": "train_control", "files": ["train_control.sv"],
        "mutant": [("        fan_row[l] <= '0;\n", ""),
                   ("        fan_row[l] <= lane_row;\n", ""),
                   ("    assign origin = ", "    always_ff @(posedge clk) fan_row[l] <= lane_row;\n\n"
                                          "    assign origin = ")],
        "what": "fan_row never reset",
    },
    {
        "number": "7", "unit": "sram_256x32", "files": ["sram_256x32.sv"],
        "both": "cut_macro",
        "mutant": [("(memory_enable && !write)", "(memory_enable && !1'b0)")],
        "what": "write stuck at 0 in '!write' of read_now",
    },
    {
        "number": "16", "unit": "ff_write_path", "files": ["isolation_clamp.sv", "tap_store.sv"],
        "wrapper": "ff_write_path", "cells": True,
        "mutant_file": "isolation_clamp.sv",
        "mutant": [(".B (iso_n),", ".B ((index == 6) ? 1'b1 : iso_n),")],
        "what": "iso_n stuck at 1 at the AND clamp of ff_data bit 6",
    },
    {
        "number": "20", "unit": "lane", "files": ["lane.sv"],
        "both": "cut_products",
        "mutant": [("            operand_first <= 1'b0;\n", ""),
                   ("            operand_first <= first;\n", ""),
                   ("    logic               operand_first;\n",
                    "    logic               operand_first;\n"
                    "    always_ff @(posedge clk) operand_first <= first;\n")],
        "what": "operand_first never reset",
    },
    {
        "number": "23", "unit": "train_control", "files": ["train_control.sv"],
        "mutant": [("        lane_req[l] <= 1'b0;\n", ""),
                   ("        lane_req[l] <= fan_req[l];\n", ""),
                   ("    assign origin = ", "    always_ff @(posedge clk) lane_req[l] <= fan_req[l];\n\n"
                                          "    assign origin = ")],
        "what": "lane_req never reset",
    },
    {
        "number": "94", "unit": "train_control", "files": ["train_control.sv"],
        "mutant": [("        if ((offset[12:9] != 4'd0) && (word == 9'd511)) begin\n          if (rows > LANE_STRIDE) begin",
                    "        if ((offset[12:9] != 4'd0) && (word == 9'd511)) begin\n          if (1'b1) begin")],
        "what": "'rows > LANE_STRIDE' stuck at 1 in next_rowbase",
    },
    {
        "number": "94-arm", "unit": "train_control", "files": ["train_control.sv"],
        "reach": [("          end else begin\n            next_rows = 6'd0;\n          end\n        end\n"
                   "        if (offset == CORRELATE_LAST) begin",
                   "          end else begin\n            next_rows = 6'd0;\n            assert (1'b0);\n"
                   "          end\n        end\n        if (offset == CORRELATE_LAST) begin")],
        "what": "the arm that 94 removes ('rows > LANE_STRIDE' false at word 511 of CORRELATE) is never taken",
    },
    {
        "number": "95", "unit": "capture", "files": ["capture.sv"],
        "mutant": [("(count == LAST_PAIR - 10'd1) : (count == LAST_PAIR));",
                    "(count == LAST_PAIR - 10'd1) : 1'b0);")],
        "what": "'count == LAST_PAIR' stuck at 0 in last_due",
    },
    {
        "number": "107", "unit": "register_port", "files": ["register_port.sv", "synchronizer.sv"],
        "clocks": 2,
        "mutant": [("end else if (status_toggle_q == status_ack_seen) begin",
                    "end else if (1'b1) begin")],
        "what": "'status_toggle_q == status_ack_seen' stuck at 1",
    },
]
for entry in RELEASE_2_0_1_ENTRIES:
    entry["release"] = "2.0.1"
    entry["number"] = "2.0.1-" + entry["number"]

# Survivors of the draw on release 2.1's RTL
RELEASE_2_1_ENTRIES = [
    {
        "number": "3", "unit": "pivot", "files": ["pivot.sv"], "gated": True,
        "both": "cut_pivot_products",
        "mutant": [("            error_low <= '0;\n", ""),
                   ("            error_low <= cut_error_low;\n", ""),
                   ("    // The low bits of the sum only carry",
                    "    always_ff @(posedge root_clk) error_low <= cut_error_low;\n\n"
                    "    // The low bits of the sum only carry")],
        "what": "error_low never reset",
    },
    {
        "number": "8", "unit": "sram_256x32", "files": ["sram_256x32.sv"],
        "both": "cut_macro",
        "mutant": [("(memory_enable && !write)", "(memory_enable && !1'b0)")],
        "what": "write stuck at 0 in '!write' of read_now (bank 10)",
    },
    {
        "number": "17", "unit": "ff_write_path", "files": ["isolation_clamp.sv", "tap_store.sv"],
        "wrapper": "ff_write_path", "cells": True, "gated": True,
        "mutant_file": "isolation_clamp.sv",
        "mutant": [(".B (iso_n),", ".B ((index == 6) ? 1'b1 : iso_n),")],
        "what": "iso_n stuck at 1 at the AND clamp of ff_data bit 6",
    },
    {
        "number": "22", "unit": "train_control", "files": ["train_control.sv"],
        "mutant": [("        lane_req[l] <= 1'b0;\n", ""),
                   ("        lane_req[l] <= fan_req[l];\n", ""),
                   ("    assign origin = ", "    always_ff @(posedge clk) lane_req[l] <= fan_req[l];\n\n"
                                          "    assign origin = ")],
        "what": "lane_req never reset",
    },
    {
        "number": "28", "unit": "lane", "files": ["lane.sv"], "gated": True,
        "both": "cut_products",
        "mutant": [("            product_last <= 1'b0;\n", ""),
                   ("            product_last <= operand_last;\n", ""),
                   ("    assign product_live = ",
                    "    always_ff @(posedge lane_clk) product_last <= operand_last;\n\n"
                    "    assign product_live = ")],
        "what": "product_last never reset",
    },
    {
        "number": "28-schedule", "unit": "lane_schedule", "files": ["lane.sv"], "gated": True,
        "both": "cut_products", "wrapper": "lane_schedule",
        "mutant": [("            product_last <= 1'b0;\n", ""),
                   ("            product_last <= operand_last;\n", ""),
                   ("    assign product_live = ",
                    "    always_ff @(posedge lane_clk) product_last <= operand_last;\n\n"
                    "    assign product_live = ")],
        "what": "28 with the lane's commands as train_control issues them",
    },
    {
        "number": "94", "unit": "train_control", "files": ["train_control.sv"],
        "mutant": [("        if ((offset[12:9] != 4'd0) && (word == 9'd511)) begin\n          if (rows > LANE_STRIDE) begin",
                    "        if ((offset[12:9] != 4'd0) && (word == 9'd511)) begin\n          if (1'b1) begin")],
        "what": "'rows > LANE_STRIDE' stuck at 1 in next_rowbase",
    },
    {
        "number": "94-arm", "unit": "train_control", "files": ["train_control.sv"],
        "reach": [("          end else begin\n            next_rows = 6'd0;\n          end\n        end\n"
                   "        if (offset == CORRELATE_LAST) begin",
                   "          end else begin\n            next_rows = 6'd0;\n            assert (1'b0);\n"
                   "          end\n        end\n        if (offset == CORRELATE_LAST) begin")],
        "what": "the arm that 94 removes ('rows > LANE_STRIDE' false at word 511 of CORRELATE) is never taken",
    },
    {
        "number": "107", "unit": "lane", "files": ["lane.sv"], "gated": True,
        "both": "cut_products",
        "mutant": [("assign product_live = (product_op != NOP) || product_first || product_last;",
                    "assign product_live = 1'b0 || product_last;")],
        "what": "'(product_op != NOP) || product_first' stuck at 0 in product_live",
    },
    {
        "number": "107-schedule", "unit": "lane_schedule", "files": ["lane.sv"], "gated": True,
        "both": "cut_products", "wrapper": "lane_schedule",
        "mutant": [("assign product_live = (product_op != NOP) || product_first || product_last;",
                    "assign product_live = 1'b0 || product_last;")],
        "what": "107 with the lane's commands as train_control issues them",
    },
    {
        "number": "107-schedule-enable", "unit": "lane_schedule", "files": ["lane.sv"], "model": "enable",
        "both": "cut_products", "wrapper": "lane_schedule",
        "mutant": [("assign product_live = (product_op != NOP) || product_first || product_last;",
                    "assign product_live = 1'b0 || product_last;")],
        "what": "107-schedule with the lane gate as a load enable on one clock",
    },
]

ENTRIES = SELF_TESTS + RELEASE_2_1_ENTRIES + RELEASE_2_0_1_ENTRIES

# ===========================================================================
# Wrappers
# ===========================================================================

# The feed-forward write path of the always-on domain: the 23-bit clamp on
# the trainer's ff_we, ff_index and ff_data, as always_on connects it, and
# the tap store. The gate copy has the mutated clamp and the same tap store.
FF_WRITE_PATH = """
module ff_write_path{suffix} (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iso,
  input  logic         write_enable,
  input  logic         ff_we,
  input  logic [5:0]   ff_index,
  input  logic [15:0]  ff_data,
  input  logic         fb_we,
  input  logic [5:0]   fb_index,
  input  logic [15:0]  fb_data,
  output logic [767:0] ff_tap,
  output logic [767:0] fb_tap
);
  logic        ff_we_c;
  logic [5:0]  ff_index_c;
  logic [15:0] ff_data_c;
  isolation_clamp{suffix} #(.WIDTH(23)) u_clamp_ff_tap (
    .iso(iso), .data_in({{ff_we, ff_index, ff_data}}), .data_out({{ff_we_c, ff_index_c, ff_data_c}}));
  tap_store #(.TAPS(48)) u_tap_store ({scan}
    .clk(clk), .rst_n(rst_n), .write_enable(write_enable),
    .ff_we(ff_we_c), .ff_index(ff_index_c), .ff_data(ff_data_c), .ff_tap(ff_tap),
    .fb_we(fb_we), .fb_index(fb_index), .fb_data(fb_data), .fb_tap(fb_tap));
endmodule
"""

# The lane's command registers as train_control drives them: wake is the
# decode of the command, and a SCALE always carries first and last. The
# other lane inputs come from the crossbar and the broadcast, and stay free.
LANE_SCHEDULE = """
module lane_schedule{suffix} (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         op_in,
  input  logic               first_in,
  input  logic               last_in,
  input  logic [5:0]         lag_in,
  input  logic [23:0]        a,
  input  logic [23:0]        b,
  input  logic [25:0]        samples,
  input  logic [48:0]        window,
  input  logic signed [36:0] cut_product_low,
  input  logic signed [35:0] cut_product_high,
  output logic               cut_multiply,
  output logic [47:0]        cut_operands,
  output logic [23:0]        result
);
  logic       wake;
  logic [2:0] op;
  logic       first;
  logic       last;
  logic [5:0] lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
      op <= 3'd0;
      first <= 1'b0;
      last <= 1'b0;
      lag <= '0;
    end else begin
      wake <= (op_in != 3'd0) || first_in || last_in;
      op <= op_in;
      first <= first_in || (op_in == 3'd5);
      last <= last_in || (op_in == 3'd5);
      lag <= lag_in;
    end
  end

  lane{suffix} u_lane (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .wake(wake), .op(op), .first(first), .last(last),
    .lag(lag), .a(a), .b(b), .samples(samples), .window(window),
    .cut_product_low(cut_product_low), .cut_product_high(cut_product_high),
    .cut_multiply(cut_multiply), .cut_operands(cut_operands), .result(result));
endmodule
"""

WRAPPERS = {"ff_write_path": FF_WRITE_PATH, "lane_schedule": LANE_SCHEDULE}

# ===========================================================================
# Sources
# ===========================================================================


def apply(text, edits, what):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{what}: the text to edit is found {text.count(old)} times: {old[:60]!r}")
        text = text.replace(old, new)
    return text


def rename(text, module, suffix):
    new = re.sub(rf"\bmodule\s+{module}\b", f"module {module}{suffix}", text)
    if new == text:
        raise SystemExit(f"module {module} not found")
    return new


def add_ports(text, module, ports):
    new = re.sub(rf"module {module}\s*(#\(.*?\)\s*)?\(", lambda m: m.group(0) + "\n" + ports, text, 1, re.S)
    if new == text:
        raise SystemExit(f"module {module} not found")
    return new


def cut_macro(text):
    # The macro's pins are the same in both copies (the mutant changes only
    # the read register's load), so its read data is a shared free input.
    start = text.index("    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (")
    end = text.index(");", start) + 2
    text = text[:start] + text[end:]
    text = text.replace("    logic [31:0] macro_data;\n", "")
    return add_ports(text, "sram_256x32", "    input  logic [31:0] macro_data,")


def cut_products(text, checked):
    # The two partial products become shared free inputs. Where the mutant
    # can move the lane's clock, that is sound only if both copies multiply
    # the same operands whenever a multiply is in the operand stage, so the
    # flag and the operands become outputs that the miter compares.
    products = [("assign product_low_next = multiplicand * multiplier_low;",
                 "assign product_low_next = cut_product_low;"),
                ("assign product_high_next = multiplicand * multiplier_high;",
                 "assign product_high_next = cut_product_high;")]
    ports = ("    input  logic signed [36:0] cut_product_low,\n"
             "    input  logic signed [35:0] cut_product_high,")
    if checked:
        products[0] = (products[0][0], products[0][1] + "\n"
                       "    assign cut_multiply = (operand_op == MSUB) || (operand_op == MADD) || (operand_op == SCALE);\n"
                       "    assign cut_operands = cut_multiply ? {multiplicand, multiplier} : '0;")
        ports += ("\n    output logic               cut_multiply,\n"
                  "    output logic [47:0]        cut_operands,")
    return add_ports(apply(text, products, "cut_products"), "lane", ports)


def cut_pivot_products(text):
    # The seed, its square and the Newton error products take operands
    # upstream of error_low, which the mutant does not reach, so each becomes
    # a shared free input. The operands are outputs that the miter compares.
    # The seed table's indexed select would also leave x bits that ABC's
    # AIGER writer refuses.
    text = apply(text, [("seed <= SEED[normalized[21:14]*17 +: 17];", "seed <= cut_seed;"),
                        ("square_low <= seed * seed[8:0];", "square_low <= cut_square_low;"),
                        ("square_high <= seed * seed[16:9];", "square_high <= cut_square_high;"),
                        ("error_low <= square * normalized_s5[10:0];", "error_low <= cut_error_low;"),
                        ("error_high <= square * normalized_s5[21:11];", "error_high <= cut_error_high;"),
                        ("\nendmodule", "\n    assign cut_operands = {normalized, seed, square, normalized_s5};\n\nendmodule")],
                 "cut_pivot_products")
    return add_ports(text, "pivot", "    input  logic [16:0] cut_seed,\n"
                                    "    input  logic [25:0] cut_square_low,\n"
                                    "    input  logic [24:0] cut_square_high,\n"
                                    "    input  logic [44:0] cut_error_low,\n"
                                    "    input  logic [44:0] cut_error_high,\n"
                                    "    output logic [94:0] cut_operands,")


def load_enable(text):
    # The gated lane's registers move to the free-running clock and load
    # where the gate's enable is set, as in the gated lane's own proof. That
    # is exact here because wake and drain change only after rising edges,
    # and the mutant changes no reset, so a reset between two edges leaves
    # both copies alike.
    sys.path.insert(0, str(ROOT / "tests" / "gating_lane"))
    import prove_lane
    return prove_lane.load_enable(text)


def hold_scan(text):
    # Functional mode: the gates follow their enables alone
    if ".test_enable (scan_en)" not in text:
        return text
    return text.replace(".test_enable (scan_en)", ".test_enable (1'b0)")


def read_source(entry, name):
    if entry.get("release") == "2.0.1":
        return subprocess.run(["git", "show", f"{RELEASE_2_0_1}:{name}"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
    return (ROOT / name).read_text()


def prepare(entry, name):
    text = read_source(entry, f"rtl/{name}")
    both = entry.get("both")
    if both == "cut_macro":
        text = cut_macro(text)
    elif both == "cut_products":
        text = cut_products(text, checked=entry.get("release") != "2.0.1")
    elif both == "cut_pivot_products":
        text = cut_pivot_products(text)
    if entry.get("gated"):
        text = hold_scan(text)
    if entry.get("model") == "enable":
        text = load_enable(text)
    return text


def build_sources(entry, work):
    sources = []
    for copy, suffix in (("gold", ""), ("gate", "_mutant")):
        for name in entry["files"]:
            text = prepare(entry, name)
            mutated_file = entry.get("mutant_file", entry["files"][0])
            if copy == "gate":
                module = Path(name).stem
                if name == mutated_file:
                    text = apply(text, entry["mutant"], f"entry {entry['number']}")
                if entry.get("wrapper") == "ff_write_path" and name != mutated_file:
                    continue
                text = rename(text, module, suffix)
            path = work / f"{copy}_{name}"
            path.write_text(text)
            sources.append(path)
        if entry.get("wrapper"):
            path = work / f"{copy}_wrapper.sv"
            scan = "" if entry.get("release") == "2.0.1" else "\n    .scan_en(1'b0),"
            path.write_text(WRAPPERS[entry["wrapper"]].format(suffix=suffix, scan=scan))
            sources.append(path)
    sources += shared_sources(entry, work)
    return sources


def shared_sources(entry, work):
    sources = []
    if entry.get("gated"):
        path = work / "clock_gate.sv"
        path.write_text(read_source(entry, "rtl/clock_gate.sv"))
        sources.append(path)
    if entry.get("cells") or entry.get("gated"):
        path = work / "cell_models.sv"
        path.write_text(read_source(entry, "tests/unit/cell_models.sv"))
        sources.append(path)
    return sources


def input_ports(text, module):
    # Input declarations of a module header, one a line
    header = re.search(rf"module {module}\s*(#\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"ports of {module} not found")
    ports = []
    for line in header.group(2).splitlines():
        found = re.match(r"\s*input\s+logic\s+(signed\s+)?(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", line)
        if found:
            ports.append((found.group(2) or "", found.group(3)))
        elif re.match(r"\s*input\b", line):
            raise SystemExit(f"input of {module} not understood: {line.strip()}")
    return ports


def harness(entry, sources):
    # Every miter input stays free; only the clock starts low.
    unit = entry["unit"]
    text = next(s.read_text() for s in sources if re.search(rf"module {unit}\s*(#|\()", s.read_text()))
    ports = input_ports(text, unit)
    lines = ["module harness ("]
    lines += [f"  input {width} {name}," for width, name in ports]
    lines += ["  output trigger", ");", "  always @* if ($initstate) assume (!clk);", "  miter u_miter ("]
    lines += [f"    .in_{name}({name})," for _, name in ports]
    lines += ["    .trigger(trigger)", "  );", "endmodule", ""]
    return "\n".join(lines)


# ===========================================================================
# Runs
# ===========================================================================


def engine_of(mode):
    return "smtbmc yices" if mode == "bmc" else "abc pdr"


def sby_text(entry, sources, mode, seconds, depth):
    unit = entry["unit"]
    files = "\n".join(str(s) for s in sources)
    reads = " ".join(s.name for s in sources)
    options = [f"mode {mode}"]
    if mode == "bmc":
        options.append(f"depth {depth}")
    if entry.get("clocks", 1) > 1 or entry.get("gated"):
        options.append("multiclock on")
    # With the harness flattened in, the x constants that -ignore_gold_x
    # compares against reach ABC's AIGER writer, which refuses them. No
    # output of a unit is x with every register from zero, so a gated entry
    # compares every bit.
    ignore_x = " -ignore_gold_x"
    if entry.get("gated"):
        files += "\nharness.v"
        top = "read_verilog -formal harness.v\nproc\nhierarchy -top harness\nflatten\n"
        ignore_x = ""
    else:
        top = "hierarchy -top miter\n"
    return f"""[options]
{chr(10).join(options)}
timeout {seconds}

[engines]
{engine_of(mode)}

[script]
read_slang --ignore-assertions {reads}
proc
miter -equiv -flatten -make_assert{ignore_x} {unit} {unit}_mutant miter
{top}zinit -all
opt_clean

[files]
{files}
"""


def trace_length(work):
    # steps of pdr's counterexample, from its Yosys witness file
    witness = work / "prove" / "engine_0" / "trace.yw"
    if not witness.is_file():
        return "unknown"
    return str(len(json.loads(witness.read_text()).get("steps", [])))


def reach_text(entry, sources, mode, seconds, depth):
    options = [f"mode {mode}"] + ([f"depth {depth}"] if mode == "bmc" else [])
    if entry.get("gated"):
        options.append("multiclock on")
    files = "\n".join(str(s) for s in sources)
    reads = " ".join(s.name for s in sources)
    return f"""[options]
{chr(10).join(options)}
timeout {seconds}

[engines]
{engine_of(mode)}

[script]
read_slang {reads}
proc
hierarchy -top {entry['unit']}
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


def run_sby(work, mode, text):
    (work / f"{mode}.sby").write_text(text)
    start = time.time()
    process = subprocess.run(["sby", "-f", f"{mode}.sby"], cwd=work, capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"))
    (work / f"{mode}.out").write_text(process.stdout + process.stderr)
    return status_of(process), time.time() - start


def run_reach(entry, work, seconds, depth):
    # One copy of the unit with an assertion in the arm: a proof that it
    # never fails is a proof that the arm is never taken from a start of zeros.
    source = work / entry["files"][0]
    source.write_text(apply(prepare(entry, entry["files"][0]), entry["reach"], f"entry {entry['number']}"))
    sources = [source] + shared_sources(entry, work)
    results = {}
    for mode in ("bmc", "prove"):
        limit = 600 if mode == "bmc" else seconds
        results[mode] = run_sby(work, mode, reach_text(entry, sources, mode, limit, depth))
        if results[mode][0] == "fail":
            return "reached", f"{mode} reaches the arm in {results[mode][1]:.0f} s"
    if results["prove"][0] == "pass":
        return "unreachable", (f"bmc to depth {depth} ({results['bmc'][1]:.0f} s); pdr proves the arm "
                               f"unreachable in {results['prove'][1]:.0f} s")
    return "undecided", (f"bmc to depth {depth}: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); pdr: "
                         f"{results['prove'][0]} after {results['prove'][1]:.0f} s of a {seconds} s limit")


def run(entry, out, seconds, depth):
    work = out / str(entry["number"])
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if "reach" in entry:
        return run_reach(entry, work, seconds, depth)
    sources = build_sources(entry, work)
    if entry.get("gated"):
        (work / "harness.v").write_text(harness(entry, sources))
    results = {}
    for mode in ("bmc", "prove"):
        limit = 600 if mode == "bmc" else seconds
        results[mode] = run_sby(work, mode, sby_text(entry, sources, mode, limit, depth))
        if mode == "bmc" and results[mode][0] == "fail":
            break
    steps = "steps" if entry.get("gated") else "cycles"
    if results["bmc"][0] == "fail":
        verdict = "changed"
        detail = f"bmc (smtbmc, Yices) finds differing outputs within depth {depth} in {results['bmc'][1]:.0f} s"
    elif results.get("prove", ("", 0))[0] == "fail":
        verdict = "changed"
        detail = (f"bmc to depth {depth}: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); pdr finds differing "
                  f"outputs in a trace of {trace_length(work)} {steps} in {results['prove'][1]:.0f} s")
    elif results.get("prove", ("", 0))[0] == "pass":
        verdict = "proved"
        detail = (f"bmc to depth {depth}: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); "
                  f"pdr proves no change in {results['prove'][1]:.0f} s")
    else:
        verdict = "undecided"
        prove = results.get("prove", ("not run", 0))
        detail = (f"bmc to depth {depth}: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); "
                  f"pdr: {prove[0]} after {prove[1]:.0f} s of a {seconds} s limit")
    return verdict, detail


def main():
    parser = argparse.ArgumentParser(description="no-change proofs of surviving mutants")
    parser.add_argument("--only", default="", help="entries by number, with commas")
    parser.add_argument("--prove-seconds", type=int, default=1200)
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "survivors")
    arguments = parser.parse_args()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    chosen = [e for e in ENTRIES if not arguments.only or str(e["number"]) in arguments.only.split(",")]
    if not chosen:
        raise SystemExit("no entry chosen")
    failed = False
    for entry in chosen:
        verdict, detail = run(entry, arguments.out, arguments.prove_seconds, arguments.depth)
        print(f"{entry['number']:<22} {entry['unit']:<14} {entry['what']}: {verdict}; {detail}", flush=True)
        if "expect" in entry and verdict != entry["expect"]:
            print(f"   self-test {entry['number']} expected {entry['expect']}", flush=True)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
