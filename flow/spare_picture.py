#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_picture.py : final floorplan with the spare groups marked
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"(u_trainer|u_always_on)\.(spare_[a-z0-9_]+?)\.")
MARK = 20.0

# layer: (fill colour, frame colour, dither pattern)
STYLES = {
    1: (0xd8d8d8, 0xd8d8d8, 0),
    2: (0x8fbf6f, 0x3f7f2f, 0),
    3: (0xffffff, 0x404040, 1),
    4: (0xe02020, 0x800000, 0),
    5: (0x2050e0, 0x102870, 0),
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


def main():
    parser = argparse.ArgumentParser(description="Draw the final floorplan with the spare groups marked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("link_trainer")
    layers = {number: layout.layer(number, 0) for number in STYLES}
    units, die, region, groups = 1000.0, None, None, {}
    section = None
    for line in open(arguments.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        elif line.startswith(("COMPONENTS", "REGIONS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "REGIONS" and line.strip().startswith("- TRN"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            region = db.Box(*numbers[:4])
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
            spare = SPARE.match(name.replace("\\", ""))
            if spare:
                groups.setdefault(spare.group(0), (spare.group(1), []))[1].append(box)
            elif master.startswith("RM_"):
                top.shapes(layers[2]).insert(box)
            elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                top.shapes(layers[1]).insert(box)
    if die is None or region is None or not groups:
        print("spare_picture: the DEF has no die area, switched region or spare group", file=sys.stderr)
        return 1

    top.shapes(layers[3]).insert(db.Polygon(die).sized(0))
    top.shapes(layers[3]).insert(region)
    half = round(MARK * units)
    for domain, boxes in groups.values():
        centre = db.Box()
        for box in boxes:
            centre += box
        marker = db.Box(centre.center().x - half, centre.center().y - half,
                        centre.center().x + half, centre.center().y + half)
        top.shapes(layers[4 if domain == "u_trainer" else 5]).insert(marker)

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
    view.zoom_box(db.DBox(die.left / units, die.bottom / units, die.right / units, die.top / units))
    view.save_image(arguments.out, 2000, 520)
    print(f"spare_picture: {len(groups)} groups marked in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
