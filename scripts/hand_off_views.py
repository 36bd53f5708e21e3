#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hand_off_views.py : port domains, antenna table and Liberty supplies
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_views  # noqa: E402

SUPPLIES = ("VDD", "VDD_TRN")
GROUND = "VSS"
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+!?)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class ViewError(Exception):
    pass


# ===========================================================================
# Netlist with supplies
# ===========================================================================

def read_pg_netlist(path):
    """Ports with directions, and each instance's master and pin nets."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        raise ViewError(f"{path}: no module")
    ports = {}
    instances = {}
    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind == "wire":
                continue
            if high is None:
                ports[name] = kind
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            raise ViewError(f"{path}: assign statements are not expected: {statement[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            raise ViewError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = layout_views.plain(net.strip())
        instances[layout_views.plain(name)] = (master, connections)
    if not ports or not instances:
        raise ViewError(f"{path}: no ports or no instances")
    return ports, instances


def read_groups(path):
    """Instance names of each group in the DEF."""
    groups = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUPS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END GROUPS"):
                return groups
            words = line.split()
            if words and words[0] == "-":
                current = groups.setdefault(words[1], set())
                words = words[2:]
            for word in words:
                if word in ("+", ";") or word.startswith("+"):
                    current = None if word == ";" else current
                    break
                if current is not None:
                    current.add(layout_views.plain(word))
    raise ViewError(f"{path}: no GROUPS section")


def instance_supply(instance, masters, instances):
    master_name, connections = instances[instance]
    master = masters.get(master_name)
    if master is None:
        raise ViewError(f"no LEF for {master_name} ({instance})")
    nets = {connections.get(pin) for pin in master.power_pins} - {None}
    if len(nets) != 1 or not nets <= set(SUPPLIES):
        raise ViewError(f"{instance}: power pins on {sorted(nets)}")
    return nets.pop()


def port_domains(netlist, lef_paths, def_path, switched_group):
    ports, instances = read_pg_netlist(netlist)
    masters, _ = layout_views.read_lef(lef_paths)
    groups = read_groups(def_path)
    switched = groups.get(switched_group, set())
    if not switched:
        raise ViewError(f"{def_path}: group {switched_group} is empty")
    by_net = {}
    for instance, (master_name, connections) in instances.items():
        master = masters.get(master_name)
        if master is None:
            raise ViewError(f"no LEF for {master_name} ({instance})")
        for pin, net in connections.items():
            if master.is_supply(pin):
                continue
            by_net.setdefault(net, []).append((instance, pin, master.directions.get(pin, "")))
    table = []
    for port, kind in sorted(ports.items()):
        if kind == "inout":
            continue
        members = by_net.get(port, [])
        if kind == "input":
            first = [(instance, pin) for instance, pin, direction in members if direction == "INPUT"]
        else:
            first = [(instance, pin) for instance, pin, direction in members if direction == "OUTPUT"]
        if not first:
            raise ViewError(f"port {port}: no {'load' if kind == 'input' else 'driver'} in the netlist")
        supplies = {instance_supply(instance, masters, instances) for instance, _ in first}
        if len(supplies) != 1:
            raise ViewError(f"port {port}: first cells on {sorted(supplies)}")
        supply = supplies.pop()
        for instance, _ in first:
            placed = "VDD_TRN" if instance in switched else "VDD"
            if placed != supply:
                raise ViewError(f"port {port}: {instance} is on {supply} but placed for {placed}")
        cells = " ".join(f"{instance}/{pin}" for instance, pin in sorted(first))
        table.append((port, kind, supply, cells))
    return table, instances, masters


def write_domains(table, path):
    with open(path, "w") as out:
        out.write("# port  direction  supply  first cells (loads of an input, driver of an output)\n")
        for port, kind, supply, cells in table:
            out.write(f"{port:<20} {kind:<6} {supply:<7} {cells}\n")


def read_domains(path):
    domains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 4 or words[2] not in SUPPLIES:
            raise ViewError(f"{path}: unparsed line: {line}")
        domains[words[0]] = (words[1], words[2])
    if not domains:
        raise ViewError(f"{path}: no ports")
    return domains


# ===========================================================================
# Antenna areas
# ===========================================================================

def cell_antenna(lef_paths):
    """{master: {pin: (gate area, diff area)}} from the cell LEFs."""
    areas = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = areas.setdefault(words[1], {})
                    pin = None
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                    master.setdefault(pin, [0.0, 0.0])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                    index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                    master[pin][index] += float(words[1])
    return areas


def read_abstract(path):
    """{pin: {field: [(value, layer)], 'layer': first port layer}} of the LEF."""
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                current = pins.setdefault(words[1], {"layer": None, "direction": None, "use": None})
            elif current is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                current = None
            elif words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif words[0] == "USE":
                current["use"] = words[1]
            elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
                current.setdefault(words[0], []).append((float(words[1]), layer))
            elif words[0] == "LAYER" and current["layer"] is None:
                current["layer"] = words[1]
    return pins


def antenna_table(netlist_view, lef_paths, abstract_path, out_path):
    table, instances, _ = netlist_view
    areas = cell_antenna(lef_paths)
    abstract = read_abstract(abstract_path)
    nets = {}
    for instance, (master_name, connections) in instances.items():
        for pin, net in connections.items():
            nets.setdefault(net, []).append((master_name, pin))
    problems = []
    rows = []
    for port, kind, supply, _ in table:
        gate = sum(areas.get(master, {}).get(pin, [0.0, 0.0])[0] for master, pin in nets.get(port, []))
        diff = sum(areas.get(master, {}).get(pin, [0.0, 0.0])[1] for master, pin in nets.get(port, []))
        view = abstract.get(port)
        if view is None:
            problems.append(f"{port}: not in the abstract")
            continue
        lef_gate = sum(value for value, _ in view.get("ANTENNAGATEAREA", []))
        lef_diff = sum(value for value, _ in view.get("ANTENNADIFFAREA", []))
        for name, mine, theirs in (("gate", gate, lef_gate), ("diff", diff, lef_diff)):
            if abs(mine - theirs) > 1e-3 + 1e-3 * mine:
                problems.append(f"{port}: {name} area {mine:.4f} from the cells, {theirs:.4f} in the abstract")
        metal = {}
        for value, layer in view.get("ANTENNAPARTIALMETALAREA", []):
            metal[layer] = metal.get(layer, 0.0) + value
        metal_text = " ".join(f"{layer}:{value:.3f}" for layer, value in sorted(metal.items())) or "-"
        rows.append((port, kind, view["layer"], gate, diff, metal_text))
    with open(out_path, "w") as out:
        out.write("# Antenna areas of each signal pin in um2, from the cells on its net in the routed netlist.\n")
        out.write("# A zero is left out of the LEF, which has no statement for it.\n")
        out.write(f"# {'pin':<18} {'dir':<6} {'layer':<6} {'gate':>9} {'diff':>9}  partial metal by layer\n")
        for port, kind, layer, gate, diff, metal_text in rows:
            out.write(f"{port:<20} {kind:<6} {layer:<6} {gate:9.4f} {diff:9.4f}  {metal_text}\n")
    return problems


# ===========================================================================
# Liberty supplies
# ===========================================================================

def add_related_supplies(model_path, domains, out_path):
    """Give every signal pin of the timing model its power and ground pins."""
    lines = Path(model_path).read_text().splitlines(keepends=True)
    if not any('pg_pin("VDD_TRN")' in line for line in lines):
        raise ViewError(f"{model_path}: no VDD_TRN pg_pin")
    named = set()
    result = []
    pin = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{')
    for line in lines:
        result.append(line)
        match = pin.match(line)
        if not match:
            continue
        indent, name = match.groups()
        if name not in domains:
            raise ViewError(f"{model_path}: pin {name} has no traced domain")
        result.append(f'{indent}  related_power_pin : "{domains[name][1]}";\n')
        result.append(f'{indent}  related_ground_pin : "{GROUND}";\n')
        named.add(name)
    missing = sorted(set(domains) - named)
    if missing:
        raise ViewError(f"{model_path}: no pin for {', '.join(missing[:5])}")
    Path(out_path).write_text("".join(result))


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Port domains, antenna table and Liberty supplies of the hand-off.")
    sub = parser.add_subparsers(dest="command", required=True)

    domains = sub.add_parser("domains")
    domains.add_argument("--netlist", required=True, help="netlist with supply connections")
    domains.add_argument("--def", dest="def_file", required=True)
    domains.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    domains.add_argument("--abstract", required=True)
    domains.add_argument("--switched", default="TRN")
    domains.add_argument("--out", required=True)
    domains.add_argument("--antenna", required=True)

    liberty = sub.add_parser("liberty")
    liberty.add_argument("--model", required=True)
    liberty.add_argument("--domains", required=True)
    liberty.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "domains":
            view = port_domains(arguments.netlist, arguments.lef, arguments.def_file, arguments.switched)
            write_domains(view[0], arguments.out)
            problems = antenna_table(view, arguments.lef, arguments.abstract, arguments.antenna)
            if problems:
                for problem in problems[:20]:
                    print("antenna: " + problem)
                return 1
            counts = {}
            for _, kind, supply, _ in view[0]:
                counts[(kind, supply)] = counts.get((kind, supply), 0) + 1
            print("domains: " + ", ".join(f"{count} {kind}s on {supply}" for (kind, supply), count in sorted(counts.items())))
        else:
            add_related_supplies(arguments.model, read_domains(arguments.domains), arguments.out)
    except (ViewError, OSError) as error:
        print(f"hand_off_views: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
