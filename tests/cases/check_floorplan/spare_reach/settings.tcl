# ---------------------------------------------------------------------------
# settings.tcl : flow settings of the doctored floorplan case
# ---------------------------------------------------------------------------

set die_width      4435.20
set die_height     1126.44
set core_margin    10.0
set band_height    34.0
set west_width     80.0
set domain_gap     10.0
set macro_halo     10.0
set signal_layers  Metal2-TopMetal2
set clock_layers   Metal2-Metal5
