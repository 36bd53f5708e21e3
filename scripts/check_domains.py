#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_domains.py : supply nets and regions of every cell
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_views  # noqa: E402

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The switched region comes from the flow's settings in core coordinates,
# together with the core's offset on the die.
SWITCHED = None
CORE_MARGIN = None
SUPPLY = {"TRN": "VDD_TRN", "AON": "VDD"}
GROUND = "VSS"
ISOLATION_PORT = "pwr_iso_en"
SWITCHED_PREFIX = "u_trainer."
ALWAYS_ON_PREFIX = "u_always_on."
TOLERANCE = 0.001
SYNTHESIZED = re.compile(r"_\d+_")


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, problems, detail=""):
        if problems:
            self.failed.append(name)
            shown = problems[:10]
            more = f" (and {len(problems) - 10} more)" if len(problems) > 10 else ""
            print(f"FAIL {name}: " + "; ".join(shown) + more)
        else:
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    """Drivers and loads of every signal net, with pin directions from the LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.input_nets = {}
        self.output_nets = {}
        self.supply = {}
        supply_nets = {net for net, use in layout.net_use.items() if use in ("POWER", "GROUND")}
        supply_nets |= {net for net in (*SUPPLY.values(), GROUND) if net in layout.connections}
        for net, members in layout.connections.items():
            for instance, pin in members:
                if instance == "PIN":
                    if net in supply_nets:
                        continue
                    direction = layout.ports.get(pin, "INPUT")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                if instance == "*" or instance not in layout.components:
                    continue
                master = masters.get(layout.components[instance][0])
                if master is None:
                    continue
                if master.is_supply(pin) or net in supply_nets:
                    self.supply.setdefault(instance, {}).setdefault(pin, set()).add(net)
                    continue
                if master.directions.get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.output_nets.setdefault(instance, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
                    self.input_nets.setdefault(instance, []).append((pin, net))

    def isolation_nets(self):
        """The enable net and its buffer tree, through cells with one input."""
        start = self.layout.port_nets.get(ISOLATION_PORT)
        found = set()
        pending = deque([start] if start else [])
        while pending:
            net = pending.popleft()
            if net in found:
                continue
            found.add(net)
            for instance, _ in self.loads.get(net, []):
                if instance == "PIN" or named_domain(instance, self.master_of(instance)) == "TRN":
                    continue
                if len(self.input_nets.get(instance, [])) == 1:
                    pending.extend(self.output_nets.get(instance, []))
        return found

    def master_of(self, instance):
        return self.masters.get(self.layout.components[instance][0])


def named_domain(instance, master):
    if master is not None and master.is_macro:
        return "TRN"
    if instance.startswith(SWITCHED_PREFIX):
        return "TRN"
    if instance.startswith(ALWAYS_ON_PREFIX):
        return "AON"
    return ""


# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------

def classify(netlist):
    """Expected domain and kind of every cell, from names and connectivity.

    A named cell takes its domain from its path and every SRAM is switched.
    A synthesized gate is always-on when it leads, through other unnamed
    cells, into an always-on cell or an output port, and switched otherwise.
    A cell that the flow added is switched when its driver or every one of
    its loads is. A cell that reads the isolation enable is a clamp, and the
    logic behind its data input stays switched. The clock of a clamp, such as
    the isolation synchronizer's first stage, is always-on. Cells that drive nothing take
    the domain of the region that they stand in.
    """
    layout, masters = netlist.layout, netlist.masters
    isolation = netlist.isolation_nets()
    domain, kind = {}, {}
    for instance, (master_name, _) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            continue
        named = named_domain(instance, master)
        loaded = any(netlist.loads.get(net) for net in netlist.output_nets.get(instance, []))
        if master.is_macro:
            domain[instance], kind[instance] = "TRN", "sram"
        elif named:
            domain[instance], kind[instance] = named, "named"
        elif not master.outputs:
            kind[instance] = "physical"
        elif not loaded:
            kind[instance] = "unloaded"
        elif SYNTHESIZED.fullmatch(instance):
            kind[instance] = "logic"
        else:
            kind[instance] = "added"

    clamps = {instance for instance, pins in netlist.input_nets.items()
              if (kind.get(instance) in ("logic", "added") or domain.get(instance) == "AON")
              and any(net in isolation for _, net in pins)}
    for instance in clamps:
        domain[instance] = "AON"

    seeds = []
    for instance, pins in netlist.input_nets.items():
        if domain.get(instance) == "AON":
            seeds.extend(net for pin, net in pins if instance not in clamps or net in isolation or pin == "CLK")
    for port, direction in layout.ports.items():
        if direction in ("OUTPUT", "INOUT"):
            seeds.append(layout.port_nets[port])

    def walk(barrier):
        reached = set()
        pending = deque(seeds)
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            driver, _ = netlist.driver.get(net, (None, None))
            if driver is None or driver == "PIN" or kind.get(driver) not in ("logic", "added") or driver in barrier:
                continue
            reached.add(driver)
            for _, input_net in netlist.input_nets.get(driver, []):
                if driver in clamps and input_net not in isolation:
                    continue
                pending.append(input_net)
        return reached

    def settle_added():
        added = [instance for instance, item in kind.items() if item == "added" and instance not in clamps]
        for _ in range(100):
            changed = False
            for instance in added:
                drivers = [netlist.driver.get(net, (None, None))[0] for _, net in netlist.input_nets.get(instance, [])]
                loads = [load for net in netlist.output_nets.get(instance, []) for load, _ in netlist.loads.get(net, [])]
                switched = (any(domain.get(driver) == "TRN" for driver in drivers if driver != "PIN")
                            or all(load != "PIN" and domain.get(load) == "TRN" for load in loads))
                value = "TRN" if switched else "AON"
                if domain.get(instance) != value:
                    domain[instance] = value
                    changed = True
            if not changed:
                return

    # Gate rule through every unnamed cell, then the added cells' own rule,
    # then the gate rule again with switched added cells as barriers
    reached = walk(set())
    for instance, item in kind.items():
        if item in ("logic", "added") and instance not in clamps:
            domain[instance] = "AON" if instance in reached else "TRN"
    settle_added()
    reached = walk({instance for instance, item in kind.items() if item == "added" and domain[instance] == "TRN"})
    for instance, item in kind.items():
        if item == "logic" and instance not in clamps:
            domain[instance] = "AON" if instance in reached else "TRN"
    settle_added()
    return domain, kind, clamps


def inside(box, area):
    return (box[0] >= area[0] - TOLERANCE and box[1] >= area[1] - TOLERANCE
            and box[2] <= area[2] + TOLERANCE and box[3] <= area[3] + TOLERANCE)


def overlaps(box, area):
    return (box[0] < area[2] - TOLERANCE and box[2] > area[0] + TOLERANCE
            and box[1] < area[3] - TOLERANCE and box[3] > area[1] + TOLERANCE)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def run(def_path, lef_paths):
    report = Report()
    started = time.time()
    masters, _ = layout_views.read_lef(lef_paths)
    layout = layout_views.Layout(def_path)
    netlist = Netlist(layout, masters)
    core = (layout.die[0] + CORE_MARGIN, layout.die[1] + CORE_MARGIN,
            layout.die[2] - CORE_MARGIN, layout.die[3] - CORE_MARGIN)

    # Inputs
    unknown = sorted({master for master, _ in layout.components.values() if master not in masters})
    unplaced = sorted(name for name, (_, place) in layout.components.items() if place is None)
    region = layout.regions.get("TRN")
    problems = [f"master {name} has no LEF" for name in unknown]
    problems += [f"{name} is not placed" for name in unplaced]
    if not layout.components:
        problems.append("the DEF holds no cell")
    if region and any(abs(a - b) > TOLERANCE for a, b in zip(region, SWITCHED)):
        problems.append(f"region TRN is {region}, the floorplan's is {SWITCHED} on the die")
    for net in (*SUPPLY.values(), GROUND):
        if net not in layout.connections:
            problems.append(f"supply net {net} is missing")
    report.rule("input", problems, f"{len(layout.components)} cells, {len(masters)} LEF masters")
    if problems:
        return 1

    domain, kind, clamps = classify(netlist)

    # Physical cells take the domain of the region they stand in
    misplaced_physical = []
    for instance, instance_kind in kind.items():
        if instance_kind not in ("physical", "unloaded"):
            continue
        box = layout.box(instance, masters)
        if inside(box, SWITCHED):
            domain[instance] = "TRN"
        elif not overlaps(box, SWITCHED):
            domain[instance] = "AON"
        else:
            domain[instance] = "AON"
            misplaced_physical.append(instance)

    # Supply pins
    wrong_power, wrong_ground, loose = [], [], []
    for instance, expected in domain.items():
        master = netlist.master_of(instance)
        pins = netlist.supply.get(instance, {})
        for pin in master.power_pins:
            nets = pins.get(pin, set())
            if not nets:
                loose.append(f"{instance}/{pin}")
            elif nets != {SUPPLY[expected]}:
                wrong_power.append(f"{instance} ({kind[instance]}, {expected}) {pin} on {','.join(sorted(nets))}")
        for pin in master.ground_pins:
            nets = pins.get(pin, set())
            if not nets:
                loose.append(f"{instance}/{pin}")
            elif nets != {GROUND}:
                wrong_ground.append(f"{instance} {pin} on {','.join(sorted(nets))}")
    report.rule("unconnected supply pins", loose)
    report.rule("power pins", wrong_power, "every cell on its own domain's supply")
    report.rule("ground pins", wrong_ground, f"every cell on {GROUND}")

    # Regions
    outside = []
    for instance, expected in domain.items():
        box = layout.box(instance, masters)
        if expected == "TRN" and not inside(box, SWITCHED):
            outside.append(f"{instance} ({kind[instance]}) is switched but lies at "
                           f"({box[0]:.2f}, {box[1]:.2f}) outside the switched region")
        elif expected == "AON" and (overlaps(box, SWITCHED) or not inside(box, core)):
            outside.append(f"{instance} ({kind[instance]}) is always-on but lies at "
                           f"({box[0]:.2f}, {box[1]:.2f}) in the switched region")
    outside += [f"{instance} straddles the switched region's edge" for instance in misplaced_physical]
    report.rule("regions", outside, "switched cells inside the switched region, always-on cells outside it")

    # Isolation
    unclamped = []
    for instance, pins in netlist.input_nets.items():
        if domain.get(instance) != "AON" or instance in clamps:
            continue
        for pin, net in pins:
            driver, _ = netlist.driver.get(net, (None, None))
            if driver and driver != "PIN" and domain.get(driver) == "TRN":
                unclamped.append(f"{instance}/{pin} is driven by switched {driver}")
    report.rule("isolation", unclamped, f"{len(clamps)} clamps read the isolation enable")

    # Counts by domain
    counts = Counter((domain[instance], kind[instance]) for instance in domain)
    print()
    widths = (6, 8, 8, 8, 9, 9)
    print(f"{'Domain':<8} {'Supply':<8} {'SRAM':>6} {'Named':>8} {'Logic':>8} {'Added':>8} {'Unloaded':>9} "
          f"{'Physical':>9} {'Total':>8}")
    for name in ("TRN", "AON"):
        row = [counts[(name, item)] for item in ("sram", "named", "logic", "added", "unloaded", "physical")]
        print(f"{name:<8} {SUPPLY[name]:<8} " + " ".join(f"{value:>{width}}" for value, width in zip(row, widths))
              + f" {sum(row):>8}")

    # Agreement with the layout's own groups, for information
    if layout.groups:
        member = {cell: group for group, cells in layout.groups.items() for cell in cells}
        logic = [instance for instance in domain if kind[instance] not in ("physical", "unloaded") and instance in member]
        differ = [instance for instance in logic if member[instance] != domain[instance]]
        print(f"\nlayout groups: {len(logic) - len(differ)} of {len(logic)} grouped cells agree with this check")
        for instance in differ[:5]:
            print(f"  {instance}: group {member[instance]}, expected {domain[instance]}")

    seconds = time.time() - started
    verdict = "FAIL" if report.failed else "PASS"
    print(f"\ncheck-domains: {verdict} in {seconds:.0f} s" + (f" ({', '.join(report.failed)})" if report.failed else ""))
    return 1 if report.failed else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def selftest(folder, lef_paths):
    with open(os.path.join(folder, "expected.txt")) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    with open(os.path.join(folder, "switched.txt")) as handle:
        region = handle.read().split()
    output = subprocess.run(
        [sys.executable, os.path.abspath(__file__), "--def", os.path.join(folder, "doctored.def"),
         "--switched", *region,
         *[argument for path in lef_paths for argument in ("--lef", path)]],
        capture_output=True, text=True, timeout=300)
    print(output.stdout, end="")
    print(output.stderr, end="")
    failed = {line[5:].split(":")[0] for line in output.stdout.splitlines() if line.startswith("FAIL ")}
    missed = [rule for rule in expected if rule not in failed]
    if output.returncode == 0 or missed or "input" in failed:
        print("selftest: FAIL, the doctored case was not rejected on " + ", ".join(missed or ["its exit code"]))
        return 1
    print(f"selftest: PASS, the doctored case was rejected on {len(expected)} rules")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check every cell's supply nets and region against its domain.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--selftest")
    parser.add_argument("--switched", nargs=5, type=float, metavar=("MARGIN", "X0", "Y0", "X1", "Y1"),
                        help="core margin and the switched region in core coordinates")
    arguments = parser.parse_args()
    if not arguments.lef:
        parser.error("--lef is needed")
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.lef)
    if not arguments.def_path or not arguments.switched:
        parser.error("--def and --switched are needed")
    global SWITCHED, CORE_MARGIN
    CORE_MARGIN, *box = arguments.switched
    SWITCHED = tuple(value + CORE_MARGIN for value in box)
    missing = [path for path in [arguments.def_path, *arguments.lef] if not os.path.isfile(path)]
    if missing:
        print("FAIL input: missing " + ", ".join(missing))
        return 1
    return run(arguments.def_path, arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
