# ---------------------------------------------------------------------------
# finish.tcl : final checks and hand-off views of the routed design
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage_corners route
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_placement -verbose
foreach net_name {VDD VDD_TRN VSS} {
    check_power_grid -net $net_name -error_file [stage_file final_$net_name rpt]
}
check_antennas
detailed_route -check_only -output_drc [stage_file final_drc rpt]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]
write_verilog -include_pwr_gnd [stage_file final_power v]
write_sdc [stage_file final sdc]
