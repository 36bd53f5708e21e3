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
# Three self-test entries must come out as stated, or the script fails: a
# copy of the synchronizer with no change must be proved equal, one with its
# output inverted must be found changed, and an assertion in an arm that the
# first cycle can take must be found reached.
#
# Usage, from anywhere: python3 tests/survivors/prove_survivors.py
#   [--only N,N] [--prove-seconds S] [--out DIR]

import argparse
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

# Each entry: the unit, the files it needs, edits on both copies (to cut a
# macro out), edits on the gate copy alone (the mutant), and whether the unit
# has more than one clock.
ENTRIES = [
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
        "number": "selftest-reach", "unit": "capture", "files": ["capture.sv"],
        "reach": [("      if (arm) begin\n        hunting   <= 1'b0;",
                   "      if (arm) begin\n        assert (1'b0);\n        hunting   <= 1'b0;")],
        "expect": "reached",
        "what": "the capture's arm branch, which the first cycle with arm takes",
    },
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
  tap_store #(.TAPS(48)) u_tap_store (
    .clk(clk), .rst_n(rst_n), .write_enable(write_enable),
    .ff_we(ff_we_c), .ff_index(ff_index_c), .ff_data(ff_data_c), .ff_tap(ff_tap),
    .fb_we(fb_we), .fb_index(fb_index), .fb_data(fb_data), .fb_tap(fb_tap));
endmodule
"""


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


def cut_macro(text):
    # The macro's pins are the same in both copies (the mutant changes only
    # the read register's load), so its read data is a shared free input.
    start = text.index("    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (")
    end = text.index(");", start) + 2
    text = text[:start] + text[end:]
    text = text.replace("    logic [31:0] macro_data;\n", "")
    return re.sub(r"module sram_256x32\s*\(", "module sram_256x32 (\n    input  logic [31:0] macro_data,", text, 1)


def cut_products(text):
    # The two partial products come from operand registers that the mutant
    # does not reach, so they are the same in both copies: each becomes a
    # shared free input, which covers every value the multipliers can give.
    text = apply(text, [("assign product_low_next = multiplicand * multiplier_low;",
                         "assign product_low_next = cut_product_low;"),
                        ("assign product_high_next = multiplicand * multiplier_high;",
                         "assign product_high_next = cut_product_high;")], "cut_products")
    return re.sub(r"module lane\s*\(", "module lane (\n    input  logic signed [36:0] cut_product_low,\n"
                  "    input  logic signed [35:0] cut_product_high,", text, 1)


def build_sources(entry, work):
    sources = []
    for copy, suffix in (("gold", ""), ("gate", "_mutant")):
        for name in entry["files"]:
            text = (RTL / name).read_text()
            if entry.get("both") == "cut_macro":
                text = cut_macro(text)
            if entry.get("both") == "cut_products":
                text = cut_products(text)
            mutated_file = entry.get("mutant_file", entry["files"][0])
            if copy == "gate":
                module = Path(name).stem
                if name == mutated_file:
                    text = apply(text, entry["mutant"], f"entry {entry['number']}")
                if entry.get("wrapper") and name != mutated_file:
                    continue
                text = rename(text, module, suffix)
            path = work / f"{copy}_{name}"
            path.write_text(text)
            sources.append(path)
        if entry.get("wrapper"):
            path = work / f"{copy}_wrapper.sv"
            text = FF_WRITE_PATH.format(suffix=suffix)
            if copy == "gate":
                # the gate copy uses the gold tap store and the mutated clamp
                text = text.replace("tap_store #(", "tap_store #(")
            path.write_text(text)
            sources.append(path)
    if entry.get("cells"):
        sources.append(CELLS)
    return sources


def sby_text(entry, sources, mode, seconds, depth):
    unit = entry["unit"]
    files = "\n".join(str(s) for s in sources)
    reads = " ".join(s.name for s in sources)
    options = [f"mode {mode}"]
    if mode == "bmc":
        options.append(f"depth {depth}")
    if entry.get("clocks", 1) > 1:
        options.append("multiclock on")
    engine = "smtbmc yices" if mode == "bmc" else "abc pdr"
    return f"""[options]
{chr(10).join(options)}
timeout {seconds}

[engines]
{engine}

[script]
read_slang --ignore-assertions {reads}
proc
miter -equiv -flatten -make_assert -ignore_gold_x {unit} {unit}_mutant miter
hierarchy -top miter
zinit -all
opt_clean

[files]
{files}
"""


def trace_length(work):
    # cycles of pdr's counterexample, from its Yosys witness file
    witness = work / "prove" / "engine_0" / "trace.yw"
    if not witness.is_file():
        return "unknown"
    import json
    return str(len(json.loads(witness.read_text()).get("steps", [])))


def reach_text(entry, source, mode, seconds, depth):
    options = [f"mode {mode}"] + ([f"depth {depth}"] if mode == "bmc" else [])
    engine = "smtbmc yices" if mode == "bmc" else "abc pdr"
    return f"""[options]
{chr(10).join(options)}
timeout {seconds}

[engines]
{engine}

[script]
read_slang {source.name}
proc
hierarchy -top {entry['unit']}
zinit -all
opt_clean

[files]
{source}
"""


def run_reach(entry, work, seconds, depth):
    # One copy of the unit with an assertion in the arm: a proof that it
    # never fails is a proof that the arm is never taken from a start of zeros.
    source = work / entry["files"][0]
    source.write_text(apply((RTL / entry["files"][0]).read_text(), entry["reach"], f"entry {entry['number']}"))
    results = {}
    for mode in ("bmc", "prove"):
        limit = 600 if mode == "bmc" else seconds
        (work / f"{mode}.sby").write_text(reach_text(entry, source, mode, limit, depth))
        start = time.time()
        process = subprocess.run(["sby", "-f", f"{mode}.sby"], cwd=work, capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
        results[mode] = (status_of(process), time.time() - start)
        (work / f"{mode}.out").write_text(process.stdout + process.stderr)
        if results[mode][0] == "fail":
            return "reached", f"{mode} reaches the arm in {results[mode][1]:.0f} s"
    if results["prove"][0] == "pass":
        return "unreachable", (f"bmc to depth {depth} ({results['bmc'][1]:.0f} s); pdr proves the arm "
                               f"unreachable in {results['prove'][1]:.0f} s")
    return "undecided", (f"bmc to depth {depth}: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); pdr: "
                         f"{results['prove'][0]} after {results['prove'][1]:.0f} s of a {seconds} s limit")


def status_of(process):
    status = "error"
    for line in (process.stdout + process.stderr).splitlines():
        found = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", line)
        if found:
            status = found.group(1).lower()
    return status


def run(entry, out, seconds, depth):
    work = out / str(entry["number"])
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if "reach" in entry:
        return run_reach(entry, work, seconds, depth)
    sources = build_sources(entry, work)
    results = {}
    for mode in ("bmc", "prove"):
        limit = 600 if mode == "bmc" else seconds
        (work / f"{mode}.sby").write_text(sby_text(entry, sources, mode, limit, depth))
        start = time.time()
        process = subprocess.run(["sby", "-f", f"{mode}.sby"], cwd=work, capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
        elapsed = time.time() - start
        (work / f"{mode}.out").write_text(process.stdout + process.stderr)
        results[mode] = (status_of(process), elapsed)
        if mode == "bmc" and results[mode][0] == "fail":
            break
    if results["bmc"][0] == "fail":
        verdict = "changed"
        detail = f"bmc (smtbmc, Yices) finds differing outputs within depth {depth} in {results['bmc'][1]:.0f} s"
    elif results.get("prove", ("", 0))[0] == "fail":
        verdict = "changed"
        detail = (f"bmc to depth {depth}: {results['bmc'][0]} ({results['bmc'][1]:.0f} s); pdr finds differing "
                  f"outputs in a trace of {trace_length(work)} cycles in {results['prove'][1]:.0f} s")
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
    parser.add_argument("--prove-seconds", type=int, default=900)
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "survivors")
    arguments = parser.parse_args()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    chosen = [e for e in ENTRIES if not arguments.only or str(e["number"]) in arguments.only.split(",")]
    failed = False
    for entry in chosen:
        verdict, detail = run(entry, arguments.out, arguments.prove_seconds, arguments.depth)
        print(f"{entry['number']:<17} {entry['unit']:<14} {entry['what']}: {verdict}; {detail}", flush=True)
        if "expect" in entry and verdict != entry["expect"]:
            print(f"   self-test {entry['number']} expected {entry['expect']}", flush=True)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
