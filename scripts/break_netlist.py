#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_netlist.py : faulty netlist copies for the checks' self-tests
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_domains as domains  # noqa: E402


def statement_span(text, name):
    """Start and end of the instance statement named NAME."""
    pattern = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) \
        else r"\b" + re.escape(name) + r"\b"
    match = re.search(r"\n\s*\w+\s+" + pattern + r"\s*\(", text)
    if not match:
        raise domains.NetlistError(f"no instance {name}")
    end = text.index(";", match.end())
    return match.start() + 1, end + 1


def float_pin(text, name, pin):
    start, end = statement_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}()", statement)
    if count != 1:
        raise domains.NetlistError(f"instance {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def register_driving(port, instances, drivers, sequential, aliases):
    """The register behind an output port, through buffers and inverters."""
    by_name = {name: (cell, connections) for cell, name, connections in instances}
    bit = aliases.get((port, None), (port, None))
    for _ in range(20):
        if bit not in drivers:
            raise domains.NetlistError(f"net {bit[0]} has no driver")
        name, _ = drivers[bit]
        cell, connections = by_name[name]
        if cell in sequential:
            return name
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            raise domains.NetlistError(f"{port} is driven through {cell} {name}, not a register")
        bit = domains.bit_names(connections["A"], {}, name)[0]
    raise domains.NetlistError(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one deliberate fault.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--float", dest="float_pin", help="pin to leave unconnected")
    parser.add_argument("--instance", help="cell whose pin floats")
    parser.add_argument("--driver-of", help="output port whose register has the floating pin")
    parser.add_argument("--unclamp", help="switched-domain net whose clamp becomes a buffer")
    parser.add_argument("--def", dest="def_file", help="layout whose groups tell the clamp from switched readers")
    parser.add_argument("--switched", default="TRN", help="group of the switched domain")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
        cell_outputs, sequential, _ = domains.read_cell_models(arguments.cells)
        if arguments.float_pin:
            name = arguments.instance
            if arguments.driver_of:
                _, instances, _, drivers, _ = domains.read_netlist(arguments.netlist, cell_outputs)
                aliases = {}
                for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", text):
                    aliases[(match.group(1), None)] = (domains.plain_name(match.group(2)), None)
                name = register_driving(arguments.driver_of, instances, drivers, sequential, aliases)
            if not name:
                raise domains.NetlistError("--float needs --instance or --driver-of")
            text = float_pin(text, name, arguments.float_pin)
            print(f"break_netlist: pin {arguments.float_pin} of {name} left unconnected")
        elif arguments.unclamp:
            _, instances, _, drivers, loads = domains.read_netlist(arguments.netlist, cell_outputs)
            bit = (arguments.unclamp, None)
            if not arguments.def_file:
                raise domains.NetlistError("--unclamp needs --def")
            groups = domains.read_groups(arguments.def_file)
            readers = [reader for reader, _ in loads.get(bit, [])
                       if not reader.startswith("port ") and groups.get(reader) != arguments.switched]
            if not readers:
                raise domains.NetlistError(f"net {arguments.unclamp} has no reader")
            by_name = {name: (cell, connections) for cell, name, connections in instances}
            clamp = readers[0]
            cell, connections = by_name[clamp]
            outputs = [pin for pin in connections if pin in cell_outputs[cell]]
            if len(outputs) != 1:
                raise domains.NetlistError(f"{cell} {clamp} has {len(outputs)} outputs")
            start, end = statement_span(text, clamp)
            reference = domains.escaped(arguments.unclamp)
            text = (text[:start] + f" sg13g2_buf_1 {domains.escaped(clamp)} (.A({reference}),"
                    f" .X({connections[outputs[0]].strip()}));" + text[end:])
            print(f"break_netlist: clamp {cell} {clamp} on {arguments.unclamp} replaced by a buffer")
        else:
            raise domains.NetlistError("no fault asked for")
    except (domains.NetlistError, OSError, KeyError) as error:
        print(f"break_netlist: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
