# ---------------------------------------------------------------------------
# settings.tcl : flow settings of the doctored floorplan case
# ---------------------------------------------------------------------------

set die_width      4300.0
set die_height     1075.0
set core_margin    10.0
set switched_box   {90 44 4270 1011}
set macro_halo     10.0
set signal_layers  Metal2-TopMetal2
set clock_layers   Metal2-Metal5
