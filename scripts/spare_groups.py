#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_groups.py : spare cell groups of the routed layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"(u_trainer|u_always_on)\.(spare_[a-z0-9_]+?)\.([a-z0-9_]+)")
SUPPLY = {"u_trainer": "VDD_TRN", "u_always_on": "VDD"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"X", "Y", "Q"}
SUPPLY_PINS = {"VDD", "VSS"}


def read_groups(path):
    units = None
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            found = COMPONENT.match(line)
            if not found:
                continue
            name, master, x, y = found.groups()
            spare = SPARE.fullmatch(name.replace("\\", ""))
            if spare:
                key = f"{spare.group(1)}.{spare.group(2)}"
                groups.setdefault(key, []).append((master, int(x), int(y)))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    if not groups:
        raise ValueError(f"{path}: no spare groups")
    return units, groups


def read_spare_nets(path):
    """Nets on the pins of spare cells: {cell: {pin: net}} and each net's pin count."""
    pins = {}
    sizes = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                sizes[current] = 0
            if current is None:
                continue
            if text.startswith("+") or "ROUTED" in text or "NEW " in text:
                connections = []
            else:
                connections = CONNECTION.findall(text.split(" + ")[0])
            for cell, pin in connections:
                if pin in SUPPLY_PINS:
                    continue
                sizes[current] += 1
                cell = cell.replace("\\", "")
                if SPARE.fullmatch(cell):
                    pins.setdefault(cell, {})[pin] = current
            if text.endswith(";"):
                current = None
    if not in_nets:
        raise ValueError(f"{path}: no NETS section")
    return pins, sizes


def used_cells(path):
    """Spare cells whose output drives a net, with the net on each input."""
    pins, sizes = read_spare_nets(path)
    used = []
    for cell in sorted(pins, key=natural):
        driven = [net for pin, net in pins[cell].items() if pin in OUTPUTS]
        if not driven:
            continue
        inputs = [pins[cell][pin] for pin in sorted(pins[cell]) if pin not in OUTPUTS]
        used.append((cell, inputs, driven[0], sizes[driven[0]] - 1))
    return used


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rows(units, groups):
    result = []
    for key in sorted(groups, key=natural):
        members = groups[key]
        x = sum(member[1] for member in members) / len(members) / units
        y = sum(member[2] for member in members) / len(members) / units
        result.append((key, SUPPLY[key.split(".")[0]], x, y, len(members)))
    return result


def main():
    parser = argparse.ArgumentParser(description="List the spare cell groups of a DEF.")
    parser.add_argument("def_path")
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText table")
    arguments = parser.parse_args()
    try:
        units, groups = read_groups(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"spare_groups: {error}", file=sys.stderr)
        return 1

    contents = {tuple(sorted(Counter(master for master, _, _ in members).items())) for members in groups.values()}
    if len(contents) != 1:
        print("spare_groups: the groups do not hold the same cells", file=sys.stderr)
        return 1
    listed = rows(units, groups)
    try:
        used = used_cells(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"spare_groups: {error}", file=sys.stderr)
        return 1
    used_by_group = Counter(cell.rsplit(".", 1)[0] for cell, _, _, _ in used)

    if not arguments.rst:
        print("# group supply x_um y_um cells used")
        print("# cells of every group: " + " ".join(f"{master}x{count}" for master, count in next(iter(contents))))
        for key, supply, x, y, count in listed:
            print(f"{key} {supply} {x:.2f} {y:.2f} {count} {used_by_group[key]}")
        print(f"# spare cells in use: {len(used)}")
        print("# cell input_nets output_net loads")
        for cell, inputs, output, loads in used:
            print(f"{cell} {','.join(inputs)} {output} {loads}")
        return 0

    print(".. Generated by scripts/spare_groups.py from the routed DEF; do not edit.")
    print()
    print("=================================  ========  ==========  ==========  ====")
    print("Group                              Supply    x (um)      y (um)      Used")
    print("=================================  ========  ==========  ==========  ====")
    for key, supply, x, y, _ in listed:
        count = used_by_group[key] or ""
        print(f"{key:<33}  {supply:<8}  {x:>10,.1f}  {y:>10,.1f}  {count:>4}")
    print("=================================  ========  ==========  ==========  ====")
    if not used:
        return 0
    print()
    print(".. _spare-cells-in-use:")
    print()
    print("The spare cells in use, with the net on their input and the net that they drive:")
    print()
    print("=======================================  ==================================================  ==================================================  =====")
    print("Cell                                     Input net                                           Output net                                          Loads")
    print("=======================================  ==================================================  ==================================================  =====")
    for cell, inputs, output, loads in used:
        print(f"{cell:<39}  {','.join(inputs):<50}  {output:<50}  {loads:>5}")
    print("=======================================  ==================================================  ==================================================  =====")
    return 0


if __name__ == "__main__":
    sys.exit(main())
