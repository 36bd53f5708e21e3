# ---------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage_corners place
set_dont_use $dont_use_cells
set_wire_values
read_sdc $::env(SDC)

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# One tree runs from clk_core to the tap store and the always-on clock gate,
# and a second from the gate's output to the switched domain. The fanout
# limit of 8 in the Liberty binds the leaves too.
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

assign_new_cells
place_in_domains
detailed_placement
connect_supplies

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free here, unlike in the trainer_on mode, so that
# the short shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

assign_new_cells
place_in_domains
detailed_placement
connect_supplies
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [stage_file cts_setup rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [stage_file cts_hold rpt]
set summary [open [stage_file cts_timing rpt] w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

save_stage cts
