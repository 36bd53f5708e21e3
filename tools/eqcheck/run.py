#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : eqcheck of a link_trainer netlist against the RTL
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
UNKNOWN = {"x", "undriven", "full_case", "parallel_case"}


def sources(list_file):
    words = []
    for line in list_file.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//")):
            continue
        if line.startswith("+incdir+"):
            words += ["-I", str(ROOT / line[len("+incdir+"):].rstrip("+"))]
        else:
            words.append(str(ROOT / line))
    return words


def without_scan_outputs(text):
    """The stitched netlist with scan_out turned from a port into a wire."""
    header = re.search(r"module\s+link_trainer\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit("run.py: the netlist declares no scan_out output")
    return text


def output_pins(liberty):
    """Output pins of every cell of a Liberty file."""
    outputs = {}
    cell = None
    pin = None
    for line in liberty.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    if not outputs:
        sys.exit(f"run.py: no cells read from {liberty}")
    return outputs


def without_unloaded_cells(text, outputs):
    """The netlist without the cells whose outputs drive nothing, such as
    the spare cells, with their count. Their tie cells stay, driving nets
    that nothing reads."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    removed = []
    used_spares = []

    def keep(found):
        cell, name, pins = found.groups()
        if cell not in outputs or not outputs[cell]:
            return found.group(0)
        connected = {pin for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins) if net}
        if connected & outputs[cell]:
            if ".spare_" in name and connected - outputs[cell] - {"VDD", "VSS"}:
                used_spares.append(name)
            return found.group(0)
        removed.append(name)
        return ""

    text = instance.sub(keep, text)
    return text, removed, used_spares


def main():
    parser = argparse.ArgumentParser(description="Prove a link_trainer netlist equal to the RTL.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--stages", type=Path, help="stages folder of the synthesis run")
    parser.add_argument("--scan", action="store_true", help="the netlist has its scan chains stitched")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eqcheck")
    parser.add_argument("--files", type=Path, default=ROOT / "rtl" / "files.f")
    arguments = parser.parse_args()

    # eqcheck refuses paths through symbolic links and inputs in its own folder.
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)
    (work / "out").mkdir()

    reference = ["gatesyn", "ref", "--top", "link_trainer", "--lib", str(STDCELL_LIB), "--lib", str(SRAM_LIB),
                 "-o", str(work / "in" / "reference.v"), "--findings", str(work / "in" / "reference.findings")]
    if arguments.scan:
        reference += ["--remove-port", "scan_out"]
    subprocess.run(reference + sources(arguments.files), check=True)

    text = arguments.netlist.read_text()
    text, removed, used_spares = without_unloaded_cells(text, output_pins(STDCELL_LIB))
    print(f"run.py: {len(removed)} cells whose outputs drive nothing set aside"
          + (f", first {removed[0]}" if removed else ""))
    print(f"run.py: {len(used_spares)} spare cells drive nets and are compared"
          + (f": {', '.join(used_spares)}" if used_spares else ""))
    (work / "in" / "link_trainer.v").write_text(without_scan_outputs(text) if arguments.scan else text)
    if arguments.stages:
        shutil.copytree(arguments.stages, work / "in" / "stages")

    # Where the RTL leaves a value open, an x of the reference lets any value pass.
    kinds = {line.split()[0] for line in (work / "in" / "reference.findings").read_text().splitlines() if line.split()}
    template = (Path(__file__).parent / "link_trainer.yaml.in").read_text()
    job = (template.replace("@STDCELL_LIB@", str(STDCELL_LIB)).replace("@SRAM_LIB@", str(SRAM_LIB))
           .replace("@GOLDEN_X@", "dont_care" if kinds & UNKNOWN else "free"))
    if not arguments.stages:
        job = job.replace("hints: ['in/stages']\n", "")
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
