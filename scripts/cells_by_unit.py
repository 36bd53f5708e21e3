#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cells_by_unit.py : cell counts of a flat netlist by unit
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", re.M)


class Master:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.sequential = False

    @property
    def kind(self):
        if self.sequential:
            return "register"
        if not self.inputs and set(self.functions.values()) <= {"0", "1"} and self.functions:
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            (pin,) = self.inputs
            if next(iter(self.functions.values()), "") == pin:
                return "buffer"
        return "logic"


def read_liberty(path, masters):
    """Area, pin directions, functions and registers of each cell."""
    text = Path(path).read_text(errors="replace")
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        sys.exit(f"{path}: no cell found")
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        body = text[start:end]
        master = masters.setdefault(name, Master(name))
        if area := re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M):
            master.area = float(area.group(1))
        master.sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
        if "clock_gating_integrated_cell" in body or name.startswith("RM_"):
            master.sequential = False
        pins = list(PIN.finditer(body)) + [None]
        for here, after in zip(pins, pins[1:]):
            section = body[here.start():after.start() if after else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
            if not direction or direction.group(1) == "internal":
                continue
            (master.inputs if direction.group(1) == "input" else master.outputs).add(here.group(1))
            if function := re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section):
                master.functions[here.group(1)] = function.group(1).strip().strip("()")


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def scope(name, depth):
    """The unit of a register, macro or net: its leading instances, generate scopes kept with them."""
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    unit, count = [], 0
    for part in parts:
        if count == depth:
            break
        unit.append(part)
        if part.startswith("u_"):
            count += 1
    while unit and not unit[-1].startswith("u_"):
        unit.pop()
    return ".".join(unit)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file; repeat for macros")
    parser.add_argument("--depth", type=int, default=2, help="instance levels that make a unit")
    parser.add_argument("--collapse", action="store_true", help="count the instances of a generate loop as one unit")
    arguments = parser.parse_args()

    masters = {}
    for path in arguments.liberty:
        read_liberty(path, masters)

    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(arguments.netlist).read_text(errors="replace"), flags=re.S)
    instances = []
    for kind, name, body in INSTANCE.findall(text):
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if kind not in masters:
            sys.exit(f"{arguments.netlist}: {clean(name)} is a {kind}, which no Liberty file names")
        pins = {pin: [clean(net) for net in NET.findall(nets)] for pin, nets in CONNECTION.findall(body)}
        instances.append((masters[kind], clean(name), pins))
    if not instances:
        sys.exit(f"{arguments.netlist}: no cell instance found")

    # Registers, macros and gates on named nets carry their unit in the name.
    drivers, loads, unit = {}, collections.defaultdict(list), {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if pin in master.outputs:
                    drivers[net] = index
                elif pin in master.inputs:
                    loads[net].append(index)
        if "." in name:
            unit[index] = scope(name, arguments.depth)
        else:
            named = [scope(net, arguments.depth) for pin, nets in pins.items() for net in nets if pin in master.outputs and "." in net]
            if named:
                unit[index] = named[0]

    # Other gates join the unit of the cells that they feed, else of those that feed them.
    for direction in ("forward", "backward"):
        changed = True
        while changed:
            changed = False
            for index, (master, name, pins) in enumerate(instances):
                if index in unit:
                    continue
                if direction == "forward":
                    nets = [net for pin, group in pins.items() if pin in master.outputs for net in group]
                    near = [unit[other] for net in nets for other in loads.get(net, []) if other in unit]
                else:
                    nets = [net for pin, group in pins.items() if pin in master.inputs for net in group]
                    near = [unit[drivers[net]] for net in nets if net in drivers and drivers[net] in unit]
                if near:
                    unit[index] = collections.Counter(near).most_common(1)[0][0]
                    changed = True

    rows = collections.defaultdict(collections.Counter)
    for index, (master, name, pins) in enumerate(instances):
        label = unit.get(index, "") or "(top)"
        if arguments.collapse:
            label = re.sub(r"\[\d+\]", "[*]", label)
        row = rows[label]
        kind = "macro" if master.name.startswith("RM_") else master.kind
        row[kind] += 1
        row["area"] += master.area

    columns = ("cells", "registers", "macros", "buffers", "ties", "area")
    header = f"{'Unit':<40} {'Cells':>8} {'Registers':>10} {'Macros':>7} {'Buffers':>8} {'Ties':>6} {'Area (um2)':>12}"
    print(header)
    print("-" * len(header))
    total = collections.Counter()
    for label in sorted(rows):
        row = rows[label]
        figures = dict(cells=row["logic"] + row["register"] + row["macro"], registers=row["register"],
                       macros=row["macro"], buffers=row["buffer"], ties=row["tie"], area=row["area"])
        total.update(figures)
        print(f"{label:<40} {figures['cells']:>8} {figures['registers']:>10} {figures['macros']:>7} "
              f"{figures['buffers']:>8} {figures['ties']:>6} {figures['area']:>12.0f}")
    print("-" * len(header))
    print(f"{'Total':<40} " + " ".join(f"{total[column]:>{width}{'.0f' if column == 'area' else ''}}"
                                       for column, width in zip(columns, (8, 10, 7, 8, 6, 12))))
    print("Cells count registers, macros and logic, with buffers and ties aside.")


if __name__ == "__main__":
    main()
