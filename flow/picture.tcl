# ---------------------------------------------------------------------------
# picture.tcl : layout picture of a stage's DEF
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [stage_file $stage def]

# The strip is drawn 2,000 pixels across, without the supply straps that
# would hide the cells.
save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [stage_file $stage png]
