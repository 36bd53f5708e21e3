#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# decap_capacitance.py : supply capacitance of the decap cells
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

CELLS = ("decap_4", "decap_8")
CORNERS = (
    # name       section   volts   celsius
    ("slow",    "mos_ss",  1.08,   125),
    ("typical", "mos_tt",  1.20,    27),
    ("fast",    "mos_ff",  1.32,   -40),
)
SWEEP = "dec 1 10meg 1g"
POINTS = 3
SPREAD_LIMIT = 0.02
WORKERS = 2
TIMEOUT = 120
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit files
# ---------------------------------------------------------------------------

def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        raise Failure("PDK_ROOT and FLOW_HOME must be set")
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    paths = {
        "cdl": os.path.join(kit, "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"),
        "models": os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "spiceinit": os.path.join(kit, "libs.tech/ngspice/.spiceinit"),
        "lef": os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise Failure(f"missing kit file {path}")
    return paths


def subcircuit(cdl_path, cell):
    text = open(cdl_path).read()
    match = re.search(rf"^\.SUBCKT\s+sg13g2_{cell}\s.*?^\.ENDS\b", text, re.S | re.M | re.I)
    if not match:
        raise Failure(f"no subcircuit sg13g2_{cell} in {cdl_path}")
    lines = []
    for line in match.group(0).splitlines():
        if line.startswith("*"):
            continue

        # The kit's MOS models are subcircuits, so CDL device lines become calls.
        if line[:1] in "Mm":
            line = "X" + line
        lines.append(line)
    if not any(line.startswith("X") for line in lines):
        raise Failure(f"sg13g2_{cell} has no devices")
    return "\n".join(lines)


def cell_area(lef_path, cell):
    text = open(lef_path).read()
    match = re.search(rf"^MACRO\s+sg13g2_{cell}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                      text, re.S | re.M)
    if not match:
        raise Failure(f"no SIZE for sg13g2_{cell} in {lef_path}")
    return float(match.group(1)) * float(match.group(2))


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def deck(paths, circuit, cell, corner):
    name, section, volts, celsius = corner
    return f"""* sg13g2_{cell} supply capacitance, {name} corner
.lib {paths['models']} {section}
.temp {celsius}

{circuit}

xcell vdd 0 sg13g2_{cell}
vsupply vdd 0 dc {volts} ac 1

.control
ac {SWEEP}
let capacitance = -imag(i(vsupply)) / (2 * pi * real(frequency))
wrdata capacitance.txt capacitance
.endc
.end
"""


def simulate(paths, circuits, work, cell, corner):
    folder = os.path.join(work, f"{cell}_{corner[0]}")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(paths["spiceinit"], os.path.join(folder, ".spiceinit"))
    with open(os.path.join(folder, "deck.cir"), "w") as handle:
        handle.write(deck(paths, circuits[cell], cell, corner))
    result_path = os.path.join(folder, "capacitance.txt")
    if os.path.exists(result_path):
        os.remove(result_path)

    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", "deck.cir"], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{folder}: ngspice timed out after {TIMEOUT} s")
    log = run.stdout + run.stderr
    with open(os.path.join(folder, "ngspice.log"), "w") as handle:
        handle.write(log)
    if run.returncode != 0:
        raise Failure(f"{folder}: ngspice exited with {run.returncode}")

    # ngspice can exit 0 after a deck error, so its log is searched as well.
    error = re.search(r"^.*\berror\b.*$", log, re.M | re.I)
    if error:
        raise Failure(f"{folder}: {error.group(0).strip()}")
    if not os.path.isfile(result_path):
        raise Failure(f"{folder}: no capacitance.txt written")

    values = []
    for line in open(result_path):
        fields = line.split()
        try:
            frequency, capacitance = (float(field) for field in fields)
        except ValueError:
            raise Failure(f"{result_path}: can't parse '{line.rstrip()}'")
        values.append((frequency, capacitance))
    if len(values) != POINTS:
        raise Failure(f"{result_path}: {len(values)} points, expected {POINTS}")

    # A spread over frequency means the cell is not a plain capacitor here.
    capacitances = [capacitance for _, capacitance in values]
    low, high = min(capacitances), max(capacitances)
    if low <= 0 or (high - low) / high > SPREAD_LIMIT:
        raise Failure(f"{result_path}: capacitance {low:.4g} to {high:.4g} F over frequency")
    return sum(capacitances) / len(capacitances)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def cell_name(text):
    return text[len("sg13g2_"):] if text.startswith("sg13g2_") else text


def parse_counts(items, cells):
    counts = {}
    for item in items:
        match = re.fullmatch(r"([\w]+)=(\d+)", item)
        if not match:
            raise Failure(f"bad count '{item}', expected CELL=N")
        cell = cell_name(match.group(1))
        if cell not in cells:
            raise Failure(f"count names {cell}, which is not among the cells {' '.join(cells)}")
        counts[cell] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Capacitance between VDD and VSS of decap cells.")
    parser.add_argument("--cells", nargs="+", default=list(CELLS))
    parser.add_argument("--count", nargs="+", default=[], metavar="CELL=N")
    parser.add_argument("--work", help="run folder, outside the repository (default: a temporary one)")
    args = parser.parse_args()

    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not on PATH")
        paths = kit_paths()
        cells = [cell_name(cell) for cell in args.cells]
        counts = parse_counts(args.count, cells)
        circuits = {cell: subcircuit(paths["cdl"], cell) for cell in cells}
        areas = {cell: cell_area(paths["lef"], cell) for cell in cells}
        work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="decap_"))
        if os.path.commonpath([work, REPOSITORY]) == REPOSITORY:
            raise Failure(f"run folder {work} is inside the repository")
        jobs = [(cell, corner) for cell in cells for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=WORKERS) as pool:
            results = list(pool.map(lambda job: simulate(paths, circuits, work, *job), jobs))
    except Failure as failure:
        print(f"decap_capacitance: {failure}", file=sys.stderr)
        return 1
    capacitance = {(cell, corner[0]): value for (cell, corner), value in zip(jobs, results)}

    # Per cell
    print(f"Run folder {work}")
    print(f"{'cell':<16}{'corner':<9}{'V':>6}{'deg C':>7}{'area um2':>10}{'C fF':>9}{'fF/um2':>8}")
    for cell in cells:
        for name, _, volts, celsius in CORNERS:
            femtofarads = capacitance[(cell, name)] * 1e15
            print(f"{'sg13g2_' + cell:<16}{name:<9}{volts:>6.2f}{celsius:>7}{areas[cell]:>10.3f}"
                  f"{femtofarads:>9.2f}{femtofarads / areas[cell]:>8.3f}")

    # Totals for the given counts
    if counts:
        listing = ", ".join(f"{count} x sg13g2_{cell}" for cell, count in counts.items())
        print(f"\nTotal for {listing}")
        print(f"{'corner':<9}{'V':>6}{'deg C':>7}{'C pF':>12}")
        for name, _, volts, celsius in CORNERS:
            total = sum(count * capacitance[(cell, name)] for cell, count in counts.items())
            print(f"{name:<9}{volts:>6.2f}{celsius:>7}{total * 1e12:>12.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
