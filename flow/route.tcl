# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing, antennas and fill
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage_corners cts
set_dont_use $dont_use_cells
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free here, unlike in the trainer_on mode, so that
# the short shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_file route_congestion rpt] -verbose

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
assign_new_cells
place_in_domains
detailed_placement
connect_supplies

# Repair adds about 1,700 hold buffers here, and an incremental route keeps
# the old routes' overflow, so the whole design is routed again.
global_route -congestion_report_file [stage_file route_congestion rpt] -verbose

repair_antennas $antenna_cell -ratio_margin 30
assign_new_cells
place_in_domains
detailed_placement
connect_supplies

# ---------------------------------------------------------------------------
# Detailed routing and fill
# ---------------------------------------------------------------------------

# Decoupling cells take every free gap of four sites or more before the
# detailed routes, since placed after them their Metal1 breaks the spacing
# to the wires. The one- and two-site fill cells close the rest of each gap.
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
connect_supplies

detailed_route -output_drc [stage_file route_drc rpt]

filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
check_antennas
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [stage_file route_setup rpt]
report_checks -path_delay min -group_path_count 20 > [stage_file route_hold rpt]
set summary [open [stage_file route_timing rpt] w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

save_stage route
