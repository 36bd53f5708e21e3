# ---------------------------------------------------------------------------
# extract_views.tcl : parasitics of the final layout for the hand-off views
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The views carry the extraction that sign-off times: OpenROAD's, from the
# final DEF, with the same rules and cut resistances. The router's own
# extraction gave the worst setup path of release 1.1 51 ps more slack.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [stage_file final def]

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEW_DIR)/$design.nominal.spef
