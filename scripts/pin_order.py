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
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not place or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        x, y = map(int, place.groups())
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pins.append((edge, x if edge in ("north", "south") else y, name.group(1)))
    if not pins:
        sys.exit("pin_order: no signal pin placed in " + path)
    for edge in ("north", "south", "west", "east"):
        ordered = sorted(p for p in pins if p[0] == edge)
        print(f"# {edge} edge, {len(ordered)} pins, west to east or south to north")
        for _, position, name in ordered:
            print(f"{edge:<6} {position / scale:10.3f} {name}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py FINAL.def")
    main(sys.argv[1])
