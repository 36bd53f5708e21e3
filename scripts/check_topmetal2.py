#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_topmetal2.py : TopMetal2 shapes and the kit's rule TM2.bR
# ---------------------------------------------------------------------------

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_views  # noqa: E402

LAYER = "TopMetal2"
GDS_LAYER = 134
METAL_DATATYPES = (0, 2, 22)

# TM2.bR: 5 um between lines where one is wider than 5 um and they run side
# by side for over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

def gds_metal(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise ValueError(f"{path} has no top cell")
    metal = db.Region()
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != GDS_LAYER:
            continue
        found = db.Region(layout.top_cell().begin_shapes_rec(index))
        shapes += found.count()
        if info.datatype in METAL_DATATYPES:
            metal += found
    return layout.dbu, metal.merged(), shapes


def spacing_violations(metal, dbu):
    """Edge pairs closer than SPACE_UM over a run above RUN_UM, with a line wider than WIDE_UM on one side."""
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    close = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Region.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    violations = []
    for pair in close.each():
        sides = db.Edges([pair.first, pair.second])
        if not sides.interacting(wide).is_empty():
            violations.append(pair)
    return violations


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def def_shapes(def_path, lef_paths):
    _, lef_vias = layout_views.read_lef(lef_paths)
    layout = layout_views.Layout(def_path, keep_routes=True)
    nets = sorted(layout.route_layers.get(LAYER, set()))
    pins = sorted(port for port, layers in layout.port_layers.items() if LAYER in layers)
    vias = sorted(via for via in layout.route_vias
                  if LAYER in layout.via_definitions.get(via, lef_vias.get(via, set())))
    unknown = sorted(via for via in layout.route_vias if via not in layout.via_definitions and via not in lef_vias)
    return nets, pins, vias, unknown


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def run(gds_path, def_path, lef_paths):
    started = time.time()
    failed = []
    dbu, metal, shapes = gds_metal(gds_path)
    nets, pins, vias, unknown = def_shapes(def_path, lef_paths)

    if unknown:
        failed.append("input")
        print(f"FAIL input: the DEF uses vias that no LEF or DEF defines: {', '.join(unknown[:5])}")
    print(f"GDS  {LAYER} ({GDS_LAYER}/*): {shapes} shapes")
    print(f"DEF  {LAYER}: {len(nets)} nets routed, {len(pins)} pins, {len(vias)} via kinds used")
    for label, names in (("nets", nets), ("pins", pins), ("vias", vias)):
        if names:
            print(f"     {label}: {', '.join(names[:5])}" + (" ..." if len(names) > 5 else ""))

    if (nets or pins or vias) and not shapes:
        failed.append("views")
        print(f"FAIL views: the DEF has {LAYER} shapes and the GDS has none")

    if shapes:
        violations = spacing_violations(metal, dbu)
        for pair in violations[:10]:
            box = pair.bbox()
            print(f"FAIL TM2.bR: space {pair.distance() * dbu:.3f} um at "
                  f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        if violations:
            failed.append("TM2.bR")
            print(f"FAIL TM2.bR: {len(violations)} violation" + ("s" if len(violations) != 1 else ""))
        else:
            print(f"PASS TM2.bR: measured on {metal.count()} merged {LAYER} polygons, no violation")
    elif not failed:
        print(f"PASS TM2.bR: no {LAYER} shape in the GDS or the DEF, so the rule holds trivially")

    verdict = "FAIL" if failed else "PASS"
    print(f"check-topmetal2: {verdict} in {time.time() - started:.0f} s")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def write_case_gds(shapes_path, gds_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    with open(shapes_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            layer, datatype = int(words[0]), int(words[1])
            x0, y0, x1, y1 = (float(value) for value in words[2:6])
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(gds_path)


def selftest(folder, lef_paths, work):
    os.makedirs(work, exist_ok=True)
    gds_path = os.path.join(work, "doctored.gds")
    write_case_gds(os.path.join(folder, "shapes.txt"), gds_path)
    with open(os.path.join(folder, "expected.txt")) as handle:
        expected = int(next(line for line in handle if line.strip() and not line.startswith("#")).split()[0])
    dbu, metal, _ = gds_metal(gds_path)
    found = len(spacing_violations(metal, dbu))
    status = run(gds_path, os.path.join(folder, "doctored.def"), lef_paths)
    if status == 0 or found != expected:
        print(f"selftest: FAIL, expected {expected} TM2.bR violations and a failure, got {found} and exit {status}")
        return 1

    # A DEF with TopMetal2 against a GDS without it
    empty_path = os.path.join(work, "empty.gds")
    empty = db.Layout()
    empty.create_cell("topmetal2_case")
    empty.write(empty_path)
    if run(empty_path, os.path.join(folder, "doctored.def"), lef_paths) == 0:
        print("selftest: FAIL, a DEF with TopMetal2 and a GDS without it passed")
        return 1
    print(f"selftest: PASS, the doctored cases were rejected, with exactly {expected} TM2.bR violation in the GDS "
          "and on the DEF's own TopMetal2 shapes")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that the layout has no TopMetal2, or that it meets TM2.bR.")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--selftest")
    parser.add_argument("--work", default="build/checks/topmetal2")
    arguments = parser.parse_args()
    if not arguments.lef:
        parser.error("--lef is needed")
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.lef, arguments.work)
    if not (arguments.gds and arguments.def_path):
        parser.error("--gds and --def are needed")
    missing = [path for path in [arguments.gds, arguments.def_path, *arguments.lef] if not os.path.isfile(path)]
    if missing:
        print("FAIL input: missing " + ", ".join(missing))
        return 1
    return run(arguments.gds, arguments.def_path, arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
