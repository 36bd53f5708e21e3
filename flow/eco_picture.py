#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py : metal-only change drawn over the base layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"(u_trainer|u_always_on)\.spare_[a-z0-9_]+?\.")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
MARK = 12.0
WIRE = 2.0

# layer: (fill colour, frame colour, dither pattern)
STYLES = {
    1: (0xd8d8d8, 0xd8d8d8, 0),
    2: (0x8fbf6f, 0x3f7f2f, 0),
    3: (0xffffff, 0x404040, 1),
    4: (0x7090d0, 0x2050a0, 0),
    5: (0xe02020, 0x800000, 0),
    6: (0xff8000, 0xc05000, 0),
}


def read_sizes(lef_paths):
    sizes, master = {}, None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_nets(path):
    """Text of every regular net, by name."""
    nets, name, lines, inside = {}, None, [], False
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name, lines = text.split()[1], []
        lines.append(text)
        if text.endswith(";") and name is not None:
            nets[name] = "\n".join(lines)
            name = None
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return nets


def wire_paths(text):
    """Centre lines of a net's routed segments."""
    paths = []
    for statement in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+(.*?)(?=\s+NEW\s|;|$)", text, re.S):
        points, x, y = [], None, None
        for raw_x, raw_y in POINT.findall(statement):
            x = x if raw_x == "*" else int(raw_x)
            y = y if raw_y == "*" else int(raw_y)
            points.append(db.Point(x, y))
        if len(points) >= 2:
            paths.append(points)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Draw the nets and spare cells that a metal change touched.")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        before = read_nets(arguments.base)
        after = read_nets(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1
    changed = sorted(name for name in after if before.get(name) != after[name])

    sizes = read_sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("link_trainer")
    layers = {number: layout.layer(number, 0) for number in STYLES}
    units, die, region, section = 1000.0, None, None, None
    spare_boxes = {}
    for line in open(arguments.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)][:4])
        elif line.startswith(("COMPONENTS", "REGIONS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "REGIONS" and line.strip().startswith("- TRN"):
            region = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)][:4])
        elif section == "COMPONENTS":
            found = COMPONENT.match(line)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            box = db.Box(x, y, x + round(width * units), y + round(height * units))
            if SPARE.match(name.replace("\\", "")):
                spare_boxes[name.replace("\\", "")] = box
            elif master.startswith("RM_"):
                top.shapes(layers[2]).insert(box)
            elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                top.shapes(layers[1]).insert(box)
    if die is None or region is None or not spare_boxes:
        print("eco_picture: the DEF has no die area, switched region or spare cells", file=sys.stderr)
        return 1

    # Spare cells in use drive a net that the change made
    driven = " ".join(after[net].replace("\\", "") for net in changed)
    used = {name for name in spare_boxes if f"( {name} X )" in driven or f"( {name} Y )" in driven}
    half = round(MARK * units)
    for name, box in spare_boxes.items():
        centre = box.center()
        marker = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layers[5 if name in used else 4]).insert(marker if name in used else box)

    width = round(WIRE * units)
    extent = db.Box()
    for name in changed:
        for points in wire_paths(after[name]):
            path = db.Path(points, width)
            top.shapes(layers[6]).insert(path)
            extent += path.bbox()
    top.shapes(layers[3]).insert(die)
    top.shapes(layers[3]).insert(region)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (fill, frame, dither) in STYLES.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # The picture spans the changed nets across the die's full height
    margin = round(150 * units)
    left = max(die.left, extent.left - margin)
    right = min(die.right, extent.right + margin)
    view.zoom_box(db.DBox(left / units, die.bottom / units, right / units, die.top / units))
    height = 900
    view.save_image(arguments.out, round(height * (right - left) / die.height()), height)
    print(f"eco_picture: {len(changed)} changed nets and {len(used)} spare cells in use drawn in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
