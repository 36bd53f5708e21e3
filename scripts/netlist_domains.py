#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_domains.py : domain crossings and always-on registers of a netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET_REFERENCE = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*\d+\s*\])?")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|^\d+$")
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(")


class NetlistError(Exception):
    pass


# ===========================================================================
# Cell models
# ===========================================================================

def read_cell_models(paths):
    """Output pins of every cell, and which cells hold state."""
    outputs = {}
    sequential = set()
    notifiers = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
                for pin in declaration.group(2).split(","):
                    pin = pin.strip()
                    if pin:
                        pins.add(pin)
            outputs[name] = pins
            if re.search(r"\bihp_(dff|latch)\w*\s*\(", body) or re.search(r"\balways\s*@\s*\(\s*posedge", body):
                sequential.add(name)
            if re.search(r"\breg\s+notifier\s*;", body):
                notifiers.add(name)
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs, sequential, notifiers


# ===========================================================================
# Netlist
# ===========================================================================

def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def split_concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part for part in (p.strip() for p in expression[1:-1].split(",")) if part]
    return [expression] if expression else []


def bit_names(expression, widths, where):
    """Single-bit net names of a connection; constants give None."""
    bits = []
    for part in split_concatenation(expression):
        if CONSTANT.match(part):
            bits.append(None)
            continue
        match = NET_REFERENCE.fullmatch(part)
        if not match:
            raise NetlistError(f"{where}: connection '{part}' not understood")
        name = plain_name(match.group(1))
        if match.group(2):
            bits.append((name, int(match.group(2).strip("[] "))))
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend((name, index) for index in range(high, low + step, step))
        else:
            bits.append((name, None))
    return bits


def pin_connections(text, where):
    connections = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise NetlistError(f"{where}: unbalanced pin {match.group(1)}")
        connections[match.group(1)] = text[match.end():index - 1]
        position = index
    return connections


def read_netlist(path, cell_outputs):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    if not body:
        raise NetlistError(f"{path}: no module")
    top = body.group(1)

    # Statements end at a semicolon outside an escaped name.
    statements = []
    current = []
    for token in re.findall(r"\\\S+\s|[^;\\]+|;|\\", body.group(3)):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    if "".join(current).strip():
        raise NetlistError(f"{path}: text after the last statement")

    widths = {}
    ports = {}
    instances = []
    aliases = []
    for statement in statements:
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in match.group(4).split(","):
                name = plain_name(name)
                if not name:
                    continue
                if match.group(2) is not None:
                    widths[name] = (int(match.group(2)), int(match.group(3)))
                if keyword != "wire":
                    ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: assign not understood: {statement[:80]}")
            aliases.append((match.group(1), match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        cell, name = match.group(1), plain_name(match.group(2))
        if cell not in cell_outputs:
            raise NetlistError(f"{path}: instance {name} of unknown cell {cell}")
        instances.append((cell, name, pin_connections(match.group(3), name)))

    port_bits = {}
    for name, direction in ports.items():
        for bit in bit_names(name, widths, "ports"):
            port_bits[bit] = direction

    drivers = {}
    loads = {}
    for cell, name, connections in instances:
        for pin, expression in connections.items():
            for bit in bit_names(expression, widths, name):
                if bit is None:
                    continue
                if pin in cell_outputs[cell]:
                    if bit in drivers:
                        raise NetlistError(f"{path}: net {bit[0]} has two drivers")
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))

    # An assign joins two nets: the driven side takes the source's driver.
    for target, source in aliases:
        target_bits = bit_names(target, widths, "assign")
        source_bits = bit_names(source, widths, "assign")
        if len(target_bits) != len(source_bits):
            raise NetlistError(f"{path}: assign of unequal widths: {target} = {source}")
        for target_bit, source_bit in zip(target_bits, source_bits):
            if source_bit is not None:
                loads.setdefault(source_bit, []).append((f"port {target_bit[0]}", "assign"))

    return top, instances, port_bits, drivers, loads


# ===========================================================================
# Domains from the layout
# ===========================================================================

def read_groups(path):
    """Instance name to group, from the GROUPS section of a DEF."""
    groups = {}
    inside = False
    group = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("GROUPS"):
                    inside = True
                continue
            if line.startswith("END GROUPS"):
                break
            for token in line.split():
                if token == "-":
                    group = None
                elif token == ";":
                    continue
                elif group is None:
                    group = token
                else:
                    groups[token.replace("\\", "")] = group
    if not groups:
        raise NetlistError(f"{path}: no GROUPS section")
    return groups


# ===========================================================================
# Bench includes
# ===========================================================================

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def net_reference(bit):
    name, index = bit
    return f"dut.{escaped(name)}" + ("" if index is None else f"[{index}]")


def write_includes(directory, crossings, registers, switched_cells, memories):
    directory.mkdir(parents=True, exist_ok=True)

    lines = ["// Generated by scripts/netlist_domains.py from the final netlist and DEF", ""]
    lines.append(f"localparam int SWITCHED_OUTPUTS = {len(crossings)};")
    lines.append("")
    lines.append("task automatic force_switched_outputs();")
    lines += [f"  force {net_reference(bit)} = 1'bx;" for bit in crossings]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_switched_outputs();")
    lines += [f"  release {net_reference(bit)};" for bit in crossings]
    lines.append("endtask")
    lines.append("")

    # A change of a cell's notifier turns its state unknown, as a rail loss
    # would. The memories lose their words the same way.
    lines.append("task automatic lose_switched_state();")
    lines += [f"  dut.{escaped(name)}.notifier = (dut.{escaped(name)}.notifier !== 1'b1);" for name in switched_cells]
    for name, model in memories:
        lines.append(f"  for (int a = 0; a < $size(dut.{escaped(name)}.{model}.memory); a++)")
        lines.append(f"    dut.{escaped(name)}.{model}.memory[a] = 'x;")
        lines.append(f"  dut.{escaped(name)}.{model}.dr_r = 'x;")
    lines.append("endtask")
    (directory / "switched_outputs.svh").write_text("\n".join(lines) + "\n")

    lines = ["// Generated by scripts/netlist_domains.py from the final netlist and DEF", ""]
    lines.append(f"localparam int ALWAYS_ON_REGISTERS = {len(registers)};")
    lines.append("")
    lines.append("wire [ALWAYS_ON_REGISTERS-1:0] always_on_state = {")
    lines += [f"  dut.{escaped(name)}.{pin}{',' if index + 1 < len(registers) else ''}"
              for index, (name, pin) in enumerate(registers)]
    lines.append("};")
    lines.append("")
    lines.append("function automatic string always_on_name(int index);")
    lines.append("  case (index)")
    lines += [f"    {len(registers) - 1 - index}: return \"{name}\";" for index, (name, _) in enumerate(registers)]
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    (directory / "always_on_registers.svh").write_text("\n".join(lines) + "\n")

    (directory / "switched_outputs.txt").write_text("".join(
        f"{name}\n" if index is None else f"{name}[{index}]\n" for name, index in crossings))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Find the switched domain's outputs and the always-on registers.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--switched", default="TRN", help="group of the switched domain")
    parser.add_argument("--memory-prefix", default="RM_IHPSG13_", help="cell name start of the SRAM macros")
    parser.add_argument("--memory-model", default="i_SRAM_1P_behavioral_bm_bist",
                        help="instance of the behavioural core inside a macro model")
    parser.add_argument("--out", required=True, help="folder for the bench includes")
    arguments = parser.parse_args()

    try:
        cell_outputs, sequential, notifiers = read_cell_models(arguments.cells)
        top, instances, port_bits, drivers, loads = read_netlist(arguments.netlist, cell_outputs)
        groups = read_groups(arguments.def_file)
    except (NetlistError, OSError) as error:
        print(f"netlist_domains: {error}", file=sys.stderr)
        return 1

    domain = {}
    ungrouped = []
    for cell, name, connections in instances:
        if not connections:
            continue
        if name not in groups:
            ungrouped.append(name)
            continue
        domain[name] = groups[name]
    if ungrouped:
        print(f"netlist_domains: {len(ungrouped)} connected cells in no group, first {ungrouped[0]}", file=sys.stderr)
        return 1
    switched = arguments.switched
    if switched not in set(domain.values()):
        print(f"netlist_domains: no cell in group {switched}", file=sys.stderr)
        return 1

    # Switched outputs: nets driven in the switched group and read outside it.
    crossings = []
    for bit, (driver, _) in drivers.items():
        if domain.get(driver) != switched:
            continue
        readers = loads.get(bit, [])
        if any(reader.startswith("port ") or domain.get(reader) != switched for reader, _ in readers) \
                or port_bits.get(bit) == "output":
            crossings.append(bit)
    crossings.sort(key=lambda bit: (bit[0], -1 if bit[1] is None else bit[1]))

    registers = []
    for cell, name, connections in instances:
        if cell in sequential and domain.get(name) not in (None, switched):
            for pin in sorted(cell_outputs[cell]):
                if pin in connections and connections[pin].strip():
                    registers.append((name, pin))
    registers.sort()

    switched_cells = sorted(name for cell, name, _ in instances
                            if cell in notifiers and domain.get(name) == switched
                            and not cell.startswith(arguments.memory_prefix))
    memories = [(name, arguments.memory_model) for cell, name, _ in instances
                if cell.startswith(arguments.memory_prefix) and domain.get(name) == switched]
    memories.sort()

    if not crossings or not registers:
        print(f"netlist_domains: {len(crossings)} switched outputs and {len(registers)} always-on registers",
              file=sys.stderr)
        return 1

    write_includes(Path(arguments.out), crossings, registers, switched_cells, memories)
    counts = {}
    for group in domain.values():
        counts[group] = counts.get(group, 0) + 1
    print(f"netlist {top}: {len(instances)} cells, "
          + ", ".join(f"{count} in {group}" for group, count in sorted(counts.items())))
    print(f"switched outputs: {len(crossings)} nets")
    print(f"always-on registers: {len(registers)} outputs")
    print(f"switched state: {len(switched_cells)} cells, {len(memories)} memories")

    # Spare cells that a metal change put to use, with the domains of the
    # cells that drive them and that they drive
    spares = []
    for cell, name, connections in instances:
        if ".spare_" not in name:
            continue
        outputs = [bit for pin in cell_outputs[cell] if pin in connections
                   for bit in bit_names(connections[pin], {}, name) if bit is not None]
        if not outputs:
            continue
        inputs = [bit for pin, expression in connections.items() if pin not in cell_outputs[cell]
                  for bit in bit_names(expression, {}, name) if bit is not None]
        if not inputs:
            continue
        sources = sorted({domain.get(drivers[bit][0], "?") if bit in drivers
                          else "port" if port_bits.get(bit) == "input" else "?" for bit in inputs})
        readers = sorted({"port" if reader.startswith("port ") else domain.get(reader, "?")
                          for bit in outputs for reader, _ in loads.get(bit, [])})
        spares.append(f"{name} ({cell}) in {domain.get(name, '?')}, driven from {','.join(sources)}, "
                      f"driving {','.join(readers)}")
    print(f"spare cells in use: {len(spares)}")
    for line in sorted(spares):
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
