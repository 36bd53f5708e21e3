#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# merge_gds.py : final GDS from the DEF and the kit's cell layouts
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def main(def_path, gds_path):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")

    technology = db.Technology()
    technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    config.lef_files = [
        os.path.join(views, "sg13g2_tech.lef"),
        os.path.join(views, "sg13g2_stdcell.lef"),
        os.path.join(srams, "lef", SRAM + ".lef"),
    ]
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")

    # Cells and SRAMs come from their own layouts, not from the LEF views.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [
        os.path.join(cells, "gds", "sg13g2_stdcell.gds"),
        os.path.join(srams, "gds", SRAM + ".gds"),
    ]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # A cell left without shapes means that its layout was not found.
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).bbox().empty()})
    if empty:
        print("merge: no layout for " + ", ".join(empty[:10]))
        return 1
    layout.write(gds_path)
    print(f"merge: wrote {gds_path}, top cell {top.name}, {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
