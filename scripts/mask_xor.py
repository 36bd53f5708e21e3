#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_xor.py : layer-by-layer XOR of two GDS files
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only ECO may change, every datatype of each
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TILE_UM = 200.0
SAMPLES = 3


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------

def read_layer_map(path):
    """Names by (layer, datatype) and the GDS layer numbers of the metal stack."""
    names = {}
    families = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name or not source:
            continue
        layer, datatype = (int(value) for value in source.split("@")[0].split("/"))
        names[(layer, datatype)] = name
        families.setdefault(layer, name.split(".")[0])
    metal = {layer for layer, family in families.items() if family in METAL_STACK}
    missing = sorted(set(METAL_STACK) - set(families.values()))
    if missing:
        raise ValueError(f"{path} does not name {', '.join(missing)}")
    return names, families, metal


def layer_name(key, names, families):
    if key in names:
        return names[key]
    return families.get(key[0], "unnamed") + ".unnamed"


# ---------------------------------------------------------------------------
# Input
# ---------------------------------------------------------------------------

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise ValueError(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, top


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def has_texts(layout, index):
    return any(not cell.shapes(index).is_empty() and
               next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None
               for cell in layout.each_cell())


def flat_texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# ---------------------------------------------------------------------------
# XOR
# ---------------------------------------------------------------------------

class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = 0
        self.polygons = 0
        self.area = 0
        self.extent = db.Box()
        self.samples = []

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        if region.is_empty():
            return
        self.polygons += region.count()
        self.area += region.area()
        self.extent += region.bbox()
        for polygon in region.each():
            if len(self.samples) >= SAMPLES:
                break
            self.samples.append(polygon.bbox())


def xor_layers(base, new, keys, threads, tile_um):
    """One tiled pass over the die, every layer XORed in each tile."""
    dbu = base[0].dbu
    frame = base[1].bbox() + new[1].bbox().transformed(db.CplxTrans(new[0].dbu / dbu))
    tile = int(round(tile_um / dbu))
    columns = max(1, -(-frame.width() // tile))
    rows = max(1, -(-frame.height() // tile))

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tiles(columns, rows)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)

    results = {}
    for number, key in enumerate(keys):
        for label, (layout, top, indexes) in (("a", base), ("b", new)):
            if key in indexes:
                processor.input(f"{label}{number}", top.begin_shapes_rec(indexes[key]))
            else:
                processor.input(f"{label}{number}", db.Region())
        results[key] = Difference()
        processor.output(f"x{number}", results[key])
        # A single tile has no _tile
        processor.queue(f"var x = a{number} ^ b{number}; _output(x{number}, _tile ? x & _tile : x)")
    processor.execute("mask XOR")
    return results, columns * rows


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def run(base_path, new_path, top_name, layer_map, out_path, threads, tile_um):
    started = time.time()
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(status, changed=()):
        verdict = "PASS" if status == 0 else "FAIL"
        say(f"check-masks: {verdict} in {time.time() - started:.0f} s")
        if out_path:
            os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
            with open(out_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status, list(changed), lines

    try:
        names, families, metal = read_layer_map(layer_map)
        base_layout, base_top = read_gds(base_path, top_name)
        new_layout, new_top = read_gds(new_path, top_name)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        say(f"FAIL input: {error}")
        return finish(1)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        say(f"FAIL input: database units differ, {base_layout.dbu} um in {base_path} and "
            f"{new_layout.dbu} um in {new_path}")
        return finish(1)
    if base_top.bbox().empty() and new_top.bbox().empty():
        say(f"FAIL input: {top_name} holds no shape in either file")
        return finish(1)

    say(f"base  {base_path}")
    say(f"new   {new_path}")
    say(f"top   {top_name}, layer names from {layer_map}")

    base_layers = layers_of(base_layout)
    new_layers = layers_of(new_layout)
    keys = sorted(set(base_layers) | set(new_layers))
    xor_started = time.time()
    try:
        differences, tiles = xor_layers((base_layout, base_top, base_layers), (new_layout, new_top, new_layers),
                                        keys, threads, tile_um)
    except RuntimeError as error:
        say(f"FAIL xor: {' '.join(str(error).split())}")
        return finish(1)

    xor_seconds = time.time() - xor_started

    # Texts are no geometry, so the tiles leave them out.
    text_started = time.time()
    text_changes = {}
    for key in keys:
        base_index = base_layers.get(key)
        new_index = new_layers.get(key)
        if (base_index is not None and has_texts(base_layout, base_index)) or \
                (new_index is not None and has_texts(new_layout, new_index)):
            base_texts = flat_texts(base_layout, base_top, base_index)
            new_texts = flat_texts(new_layout, new_top, new_index)
            text_changes[key] = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
    text_seconds = time.time() - text_started

    failed = []
    incomplete = [key for key in keys if differences[key].tiles != tiles]
    for key in incomplete:
        say(f"FAIL xor: {layer_name(key, names, families)} ({key[0]}/{key[1]}) came back from "
            f"{differences[key].tiles} of {tiles} tiles")
        failed.append(key)

    area_scale = base_layout.dbu ** 2
    say()
    say(f"{len(keys)} layers, {tiles} tiles of {tile_um:g} um, XOR in {xor_seconds:.0f} s at {threads} threads, "
        f"texts of {len(text_changes)} layers in {text_seconds:.0f} s")
    say()
    header = f"{'Layer':<22} {'GDS':>7}  {'In':<5} {'XOR polygons':>12} {'XOR area (um2)':>16} {'Texts':>7}  Changed  Held"
    say(header)
    say("-" * len(header))
    changed = []
    for key in keys:
        difference = differences[key]
        texts = text_changes.get(key, 0)
        held = key[0] not in metal
        is_changed = difference.area > 0 or texts > 0
        present = ("base" if key not in new_layers else "new" if key not in base_layers else "both")
        say(f"{layer_name(key, names, families):<22} {key[0]:>3}/{key[1]:<3}  {present:<5} {difference.polygons:>12} "
            f"{difference.area * area_scale:>16.6f} {texts:>7}  {'yes' if is_changed else 'no':<7}  "
            f"{'yes' if held else 'no'}")
        if is_changed:
            changed.append(key)
    say()

    for key in changed:
        difference = differences[key]
        name = layer_name(key, names, families)
        if difference.area:
            extent = difference.extent.to_dtype(base_layout.dbu)
            places = "; ".join(str(box.to_dtype(base_layout.dbu)) for box in difference.samples)
            say(f"{name}: XOR within {extent}, first shapes at {places}")
        if key[0] not in metal:
            failed.append(key)
            say(f"FAIL {name} ({key[0]}/{key[1]}) differs, and it lies below Metal1 or outside the metal stack")

    changed_names = [layer_name(key, names, families) for key in changed]
    say(f"changed masks: {', '.join(changed_names) if changed_names else 'none'}")
    return finish(1 if failed else 0, changed_names)


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def layer_key(name, layer_map):
    names, _, _ = read_layer_map(layer_map)
    keys = [key for key, entry in names.items() if entry == name]
    if len(keys) != 1:
        raise ValueError(f"the layer map names {name} {len(keys)} times")
    return keys[0]


def doctor(base_path, top_name, edit, work, case, layer_map):
    """Writes the case's copy of the base GDS and gives the paths and top cell to compare."""
    words = edit.split()
    path = os.path.join(work, f"{case}.gds")
    if os.path.exists(path):
        os.remove(path)
    if words[0] == "missing":
        return base_path, path, top_name, f"{path} is absent"
    if words[0] == "top":
        return base_path, base_path, words[1], f"top cell {words[1]}"
    if words[0] == "truncate":
        with open(base_path, "rb") as source, open(path, "wb") as target:
            target.write(source.read(int(words[1])))
        return base_path, path, top_name, f"the first {words[1]} bytes of the base"

    layout = db.Layout()
    layout.read(base_path)
    top = layout.cell(top_name)
    if words[0] == "copy":
        note = "a copy of the base written by KLayout"
    elif words[0] == "move":
        master = layout.cell(words[1])
        if master is None:
            raise ValueError(f"the base has no cell {words[1]}")
        dx, dy = float(words[2]), float(words[3])
        placed = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
        if not placed:
            raise ValueError(f"the base places no {words[1]}")
        instance = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
        where = instance.dcplx_trans.disp
        instance.transform(db.DTrans(dx, dy))
        note = f"the {words[1]} at ({where.x:.3f}, {where.y:.3f}) um moved by ({dx:g}, {dy:g}) um"
    elif words[0] == "add":
        layer, datatype = layer_key(words[1], layer_map)
        box = db.DBox(*(float(value) for value in words[2:6]))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        note = f"a {words[1]} box {box} added"
    else:
        raise ValueError(f"unknown change {edit}")
    layout.write(path)
    return base_path, path, top_name, note


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 5 or fields[1] not in ("0", "1"):
                raise ValueError(f"{path} line {number} is not name | exit | layers | text | change")
            layers = [] if fields[2] == "none" else [name for name in fields[2].split(",") if name]
            cases.append((fields[0], int(fields[1]), layers, fields[3], fields[4]))
    if not cases:
        raise ValueError(f"{path} holds no case")
    return cases


def selftest(folder, base_path, top_name, layer_map, work, threads, tile_um):
    os.makedirs(work, exist_ok=True)
    try:
        cases = read_cases(os.path.join(folder, "cases.txt"))
    except (OSError, ValueError) as error:
        print(f"selftest: FAIL, {error}")
        return 1
    if not os.path.isfile(base_path):
        print(f"selftest: FAIL, the base {base_path} is missing")
        return 1

    wrong = []
    for case, expected, layers, text, edit in cases:
        print(f"\n== case {case}: {edit}", flush=True)
        try:
            base, new, top, note = doctor(base_path, top_name, edit, work, case, layer_map)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"selftest: case {case} could not be made: {error}")
            wrong.append(case)
            continue
        print(f"   {note}")
        status, changed, lines = run(base, new, top, layer_map, os.path.join(work, f"{case}.txt"),
                                     threads, tile_um)
        problems = []
        if status != expected:
            problems.append(f"exit {status}, expected {expected}")
        if not layers and changed:
            problems.append(f"changed {', '.join(changed)}, expected none")
        missed = [name for name in layers if name not in changed]
        if missed:
            problems.append(f"{', '.join(missed)} not listed as changed")
        if text and not any(text in line for line in lines):
            problems.append(f"no line holds '{text}'")
        if problems:
            print(f"selftest: case {case} WRONG: {'; '.join(problems)}")
            wrong.append(case)
        else:
            print(f"selftest: case {case} as expected (exit {status}, changed {', '.join(changed) or 'none'})")
        doctored = os.path.join(work, f"{case}.gds")
        if os.path.isfile(doctored):
            os.remove(doctored)

    if wrong:
        print(f"\nselftest: FAIL, {len(wrong)} of {len(cases)} cases wrong: {', '.join(wrong)}")
        return 1
    print(f"\nselftest: PASS, all {len(cases)} cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and fail on any "
                                                 "change below Metal1.")
    parser.add_argument("--base")
    parser.add_argument("--new")
    parser.add_argument("--top", default="link_trainer")
    parser.add_argument("--out")
    parser.add_argument("--layer-map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=TILE_UM, help="tile size in um")
    parser.add_argument("--selftest")
    parser.add_argument("--work", default="build/checks/masks_selftest")
    arguments = parser.parse_args()

    layer_map = arguments.layer_map
    if not layer_map:
        if not os.environ.get("PDK_ROOT"):
            print("FAIL input: PDK_ROOT is not set and no --layer-map is given")
            return 1
        layer_map = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    if not arguments.base:
        parser.error("--base is needed")
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.base, arguments.top, layer_map, arguments.work,
                        arguments.threads, arguments.tile)
    if not arguments.new:
        parser.error("--new is needed")
    status, _, _ = run(arguments.base, arguments.new, arguments.top, layer_map, arguments.out,
                       arguments.threads, arguments.tile)
    return status


if __name__ == "__main__":
    sys.exit(main())
