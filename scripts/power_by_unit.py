#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_by_unit.py : sign-off power by kind and by unit
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_domains  # noqa: E402

KINDS = ("clock", "sequential", "combinational", "macro")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_TOLERANCE = 0.01
SWITCHED_GROUP = "TRN"
ALWAYS_ON_GROUP = "AON"

# Units by instance path, in table order
UNITS = (
    ("lanes",              r"u_trainer\.g_lane\["),
    ("banks",              r"u_trainer\.g_bank\["),
    ("crossbar",           r"u_trainer\.u_crossbar\."),
    ("train control",      r"u_trainer\.u_train_control\."),
    ("pivot",              r"u_trainer\.u_pivot\."),
    ("capture",            r"u_trainer\.(u_capture\.|g_capture\[)"),
    ("SNR",                r"u_trainer\.u_snr_estimator\."),
    ("sequencer",          r"u_trainer\.u_sequencer\."),
    ("vector store",       r"u_trainer\.u_vector_store\."),
    ("BIST",               r"u_trainer\.(u_memory_bist|u_bist_\w+)\."),
    ("byte receiver",      r"u_trainer\.u_byte_receiver\."),
    ("pilot",              r"u_trainer\.u_pilot_generator\."),
    ("trainer registers",  r"u_trainer\.u_trainer_registers\."),
    ("switched spares",    r"u_trainer\.spare_"),
    ("tap store",          r"u_always_on\.u_tap_store\."),
    ("register port",      r"u_always_on\.u_register_port\."),
    ("power control",      r"u_always_on\.u_power_control\."),
    ("clamps",             r"u_always_on\.u_clamp_"),
    ("always-on spares",   r"u_always_on\.spare_"),
)
CLOCK_TREES = {ALWAYS_ON_GROUP: "always-on clock tree", SWITCHED_GROUP: "switched clock tree"}
PHYSICAL = "fill, decap, antenna"
UNASSIGNED = "unassigned"
ORDER = [name for name, _ in UNITS[:14]] + [CLOCK_TREES[SWITCHED_GROUP]] \
    + [name for name, _ in UNITS[14:]] + [CLOCK_TREES[ALWAYS_ON_GROUP], PHYSICAL, UNASSIGNED]
PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
ALWAYS_ON_UNITS = {name for name, pattern in UNITS if pattern.startswith("u_always_on")} \
    | {CLOCK_TREES[ALWAYS_ON_GROUP], PHYSICAL, UNASSIGNED}


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_layout(path):
    """Switched region, placement, groups and clock nets of a DEF."""
    if not os.path.isfile(path):
        raise InputError(f"the layout {path} is missing")
    regions, places, groups, clock_nets = {}, {}, {}, set()
    section, net, group = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("REGIONS", "COMPONENTS", "NETS", "GROUPS") and len(words) > 1 and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "REGIONS" and words[0] == "-":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                regions[words[1]] = numbers[:4]
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    clock_nets.add(net)
            elif section == "GROUPS":
                for word in words:
                    if word == "-":
                        group = None
                    elif word != ";":
                        if group is None:
                            group = word
                        else:
                            groups[word.replace("\\", "")] = group
    for what, found in (("switched region", regions.get(SWITCHED_GROUP)), ("placement", places),
                        ("clock nets", clock_nets), ("groups", groups)):
        if not found:
            raise InputError(f"{path} has no {what}")
    return regions[SWITCHED_GROUP], places, groups, clock_nets


# ---------------------------------------------------------------------------
# Units and domains of the flat netlist
# ---------------------------------------------------------------------------

def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Design:
    """Unit, domain and kind of every instance of the final netlist."""

    def __init__(self, netlist_path, def_path, model_paths):
        try:
            outputs, sequential, _ = netlist_domains.read_cell_models(model_paths)
            _, instances, _, drivers, loads = netlist_domains.read_netlist(netlist_path, outputs)
        except (netlist_domains.NetlistError, OSError) as error:
            raise InputError(str(error))
        box, places, groups, clock_nets = read_layout(def_path)
        self.cell = {name: cell for cell, name, _ in instances}

        # Domain from the group, else from the region that a cell stands in
        self.domain = {}
        low_x, low_y, high_x, high_y = box
        for cell, name, _ in instances:
            if name in groups:
                self.domain[name] = groups[name]
            elif name in places:
                x, y = places[name]
                inside = low_x <= x < high_x and low_y <= y < high_y
                self.domain[name] = SWITCHED_GROUP if inside else ALWAYS_ON_GROUP
            else:
                raise InputError(f"{name} is in no group and not placed")

        # Connections
        input_nets, output_nets = defaultdict(list), defaultdict(list)
        for bit, (name, _) in drivers.items():
            output_nets[name].append(bit)
        for bit, readers in loads.items():
            for name, _ in readers:
                input_nets[name].append(bit)
        self.clock_drivers = {drivers[bit][0] for bit in drivers if bit_name(bit) in clock_nets}
        physical = {name for cell, name, connections in instances if not output_nets.get(name)}

        # Kind as the power report groups it
        self.kind = {}
        for cell, name, _ in instances:
            if cell.startswith("RM_"):
                self.kind[name] = "macro"
            elif name in self.clock_drivers:
                self.kind[name] = "clock"
            elif cell in sequential:
                self.kind[name] = "sequential"
            else:
                self.kind[name] = "combinational"

        # Named cells, then the clock trees
        self.unit = {}
        self.joined = set()
        for cell, name, _ in instances:
            for unit, pattern in PATTERNS:
                if pattern.match(name):
                    self.unit[name] = unit
                    break
            else:
                if name in self.clock_drivers:
                    self.unit[name] = CLOCK_TREES[self.domain[name]]
                elif name in physical:
                    self.unit[name] = PHYSICAL

        # Synthesized logic and repair buffers join the unit that most of
        # their loads are in, else that of their drivers.
        loads_of = {name: [reader for bit in output_nets.get(name, []) for reader, _ in loads.get(bit, [])]
                    for _, name, _ in instances}
        drivers_of = {name: [drivers[bit][0] for bit in input_nets.get(name, []) if bit in drivers]
                      for _, name, _ in instances}
        for near_of, back_of in ((loads_of, drivers_of), (drivers_of, loads_of)):
            pending = deque(name for _, name, _ in instances if name not in self.unit)
            while pending:
                name = pending.popleft()
                if name in self.unit:
                    continue
                near = [self.unit[other] for other in near_of[name]
                        if other in self.unit and self.unit[other] != PHYSICAL]
                if not near:
                    continue
                self.unit[name] = Counter(near).most_common(1)[0][0]
                self.joined.add(name)
                pending.extend(other for other in back_of[name]
                               if other in self.cell and other not in self.unit)
        for _, name, _ in instances:
            self.unit.setdefault(name, UNASSIGNED)


# ---------------------------------------------------------------------------
# Power tables
# ---------------------------------------------------------------------------

def read_power_table(path, design):
    """Power of every instance in watts: internal + switching, leakage, total."""
    if not os.path.isfile(path):
        raise InputError(f"the power table {path} is missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != HEADER:
            raise InputError(f"{path} has an unknown header")
        for number, line in enumerate(handle, 2):
            columns = line.rstrip("\n").split("\t")
            try:
                if len(columns) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in columns[2:6])
            except ValueError:
                raise InputError(f"{path} line {number} is not understood: {line.strip()[:60]!r}")
            name = columns[0].replace("\\", "")
            if name not in design.cell:
                raise InputError(f"{name} of {path} is not in the netlist")
            if columns[1] != design.cell[name]:
                raise InputError(f"{name} is a {columns[1]} in {path} and a {design.cell[name]} in the netlist")
            rows[name] = (internal + switching, leakage, total)
    missing = [name for name in design.cell if name not in rows]
    if missing:
        raise InputError(f"{path} lacks {len(missing)} instances of the netlist, first {missing[0]}")
    return rows


def tabulate(rows, design, names=None):
    """Totals in mW by unit and kind, with the cells that joined a unit."""
    table = defaultdict(Counter)
    for name, (dynamic, leakage, total) in rows.items():
        if names is not None and name not in names:
            continue
        entry = table[design.unit[name]]
        entry[design.kind[name]] += total * 1e3
        entry["leakage"] += leakage * 1e3
        entry["total"] += total * 1e3
        entry["cells"] += 1
        if name in design.joined:
            entry["joined"] += total * 1e3
        entry["domain_" + design.domain[name]] += 1
    return table


def print_units(table, title):
    print(title)
    print()
    header = (f"{'Unit':<28} {'Domain':<7} {'Cells':>7} {'Clock':>9} {'Sequential':>11} {'Combin.':>9} "
              f"{'Macro':>8} {'Leakage':>8} {'Total':>9} {'Joined':>8} {'Share':>7}")
    print(header)
    print("-" * len(header))
    grand = sum(entry["total"] for entry in table.values())
    sums = Counter()
    for unit in ORDER:
        entry = table.get(unit)
        if not entry:
            continue
        domains = [group for group in (SWITCHED_GROUP, ALWAYS_ON_GROUP) if entry["domain_" + group]]
        sums.update({key: value for key, value in entry.items() if not key.startswith("domain_")})
        print(f"{unit:<28} {'+'.join(domains):<7} {entry['cells']:>7} {entry['clock']:>9.3f} "
              f"{entry['sequential']:>11.3f} {entry['combinational']:>9.3f} {entry['macro']:>8.3f} "
              f"{entry['leakage']:>8.3f} {entry['total']:>9.3f} {entry['joined']:>8.3f} "
              f"{100 * entry['total'] / grand if grand else 0:>6.1f}%")
    print("-" * len(header))
    print(f"{'total':<28} {'':<7} {sums['cells']:>7} {sums['clock']:>9.3f} {sums['sequential']:>11.3f} "
          f"{sums['combinational']:>9.3f} {sums['macro']:>8.3f} {sums['leakage']:>8.3f} {sums['total']:>9.3f} "
          f"{sums['joined']:>8.3f}")
    print()
    print("Figures in mW. Each kind's column holds its leakage too, and Joined is the part of a unit's")
    print("total drawn by synthesized cells and repair buffers that joined it through their loads or drivers.")
    return sums


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise InputError(f"the report has no figure {name}")
    return float(value)


def run(arguments):
    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        raise InputError(f"the report {report_path} is missing")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path} is not understood: {error}")
    figures = {name: figure(report, name) for name in FIGURES}
    design = Design(arguments.netlist, arguments.def_path, arguments.cells)
    rows = read_power_table(os.path.join(arguments.signoff, "power", "instances.tsv"), design)

    table = tabulate(rows, design)
    total = sum(entry["total"] for entry in table.values())
    if abs(total - figures["power_mw"]) > POWER_TOLERANCE * figures["power_mw"]:
        raise InputError(f"the instances add up to {total:.3f} mW and the report gives {figures['power_mw']:.3f} mW")

    print(f"Sign-off power of {arguments.signoff}")
    print()
    print(f"{'Kind':<15} {'Report (mW)':>12} {'Instances (mW)':>15} {'Share':>7}")
    print("-" * 52)
    for kind in KINDS + ("leakage",):
        counted = sum(entry[kind] for entry in table.values())
        reported = figures[f"{kind}_power_mw"]
        print(f"{kind:<15} {reported:>12.3f} {counted:>15.3f} {100 * reported / figures['power_mw']:>6.1f}%")
    print("-" * 52)
    print(f"{'total':<15} {figures['power_mw']:>12.3f} {total:>15.3f}")
    print()
    print("Instances are grouped by kind again from the netlist: macros, drivers of clock nets,")
    print("registers and latches, then the rest. Leakage is also inside each kind.")
    print()

    print_units(table, "Power by unit")
    print()
    for group, supply in ((ALWAYS_ON_GROUP, "VDD"), (SWITCHED_GROUP, "VDD_TRN")):
        share = sum(total * 1e3 for name, (_, _, total) in rows.items() if design.domain[name] == group)
        print(f"{supply:<8} {share:>9.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by kind and by unit.")
    parser.add_argument("signoff", help="output folder of the sign-off run (report.json, power/instances.tsv)")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells and macros")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except InputError as error:
        print(f"power_by_unit: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
