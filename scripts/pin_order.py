#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py : pin order by edge from the final DEF
# ---------------------------------------------------------------------------
import re
import sys


def main(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("pin_order: no DIEAREA in " + path)
    x0, y0, x1, y1 = map(int, die.groups())
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("pin_order: no UNITS in " + path)
    scale = int(units.group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("pin_order: no PINS section in " + path)
    pins = []
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        if not name or not place or not layer:
            sys.exit("pin_order: unparsed pin in " + path + ": " + entry.strip()[:80])
        x, y = map(int, place.groups())
        left, bottom, right, top = map(int, layer.groups()[1:])
        center_x = x + (left + right) / 2
        center_y = y + (bottom + top) / 2
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        position = center_x if edge in ("north", "south") else center_y
        pins.append((edge, position, name.group(1), layer.group(1), center_x / scale, center_y / scale))
    if not pins:
        sys.exit("pin_order: no signal pin placed in " + path)
    print("# Pin centres in um from the block's south-west corner")
    for edge in ("north", "south", "west", "east"):
        ordered = sorted(p for p in pins if p[0] == edge)
        direction = "west to east" if edge in ("north", "south") else "south to north"
        print(f"# {edge} edge, {len(ordered)} pins, {direction}")
        for _, _, name, layer, x, y in ordered:
            print(f"{edge:<6} {name:<20} {layer:<9} {x:10.3f} {y:10.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py FINAL.def")
    main(sys.argv[1])
