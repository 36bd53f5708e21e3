# ---------------------------------------------------------------------------
# place.tcl : scan stitching, global and detailed placement, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage pdn
set_dont_use $dont_use_cells
set_wire_values
read_sdc $::env(SDC)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# A quick placement gives the flops their places, then the chains are
# stitched by location and placed again with the rest.
global_placement -density $place_density -skip_io
source [file join [file dirname [info script]] scan_stitch.tcl]
assign_new_cells

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches meets a buffer before any logic. They go in
# ahead of the timing-driven placement, whose own repair otherwise puts
# repeaters on long port nets first, and buffer_ports then skips those
# ports. buffer_ports also leaves out the ports under case analysis, which
# take one by hand.
buffer_ports
foreach port $case_ports {
    insert_buffer -net $port -buffer_cell $port_buffer_cell \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
assign_new_cells

# The buffers stand at their pins, and are held there through the global
# placement, which would otherwise draw them towards their logic.
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend port_cells $inst
        }
    }
}
foreach inst $port_cells {
    $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -skip_initial_place
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}
assign_new_cells

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Each unit's gate goes to the centre of the cells that it clocks, so that
# the tree below it is built from there. Gates that clock other gates come
# after those have moved. The switched domain's own gate in power control
# feeds the whole region and stays where the placer put it.
proc gated_loads {gate} {
    set loads {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set unit_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match $switched_clock_gate [$inst getName]]} {
        lappend unit_gates $inst
    }
}
set leaf_gates  {}
set upper_gates {}
foreach gate $unit_gates {
    set upper 0
    foreach load [gated_loads $gate] {
        if {[[$load getMaster] getName] eq $clock_gate_cell} {
            set upper 1
        }
    }
    if {$upper} {
        lappend upper_gates $gate
    } else {
        lappend leaf_gates $gate
    }
}
foreach gate [concat $leaf_gates $upper_gates] {
    set loads [gated_loads $gate]
    if {[llength $loads] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$gate getBBox]
    set half_width  [expr {([$box xMax] - [$box xMin]) / 2.0}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2.0}]
    $gate setLocation [expr {round($sum_x / [llength $loads] - $half_width)}] \
        [expr {round($sum_y / [llength $loads] - $half_height)}]
}
puts "clock gates: [llength $leaf_gates] at their flops, [llength $upper_gates] at their gates"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Placed ahead of repair and the clock tree, so that both see them where
# they stay.
source [file join [file dirname [info script]] spares.tcl]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Setup repair after the clock tree moved the first synchronizer stage of
# rst_trn_n onto the port's own net, past its buffer, so the port nets are
# kept as they are.
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set_dont_touch [get_nets [lmap port $ports {get_name $port}]]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin \
    -cap_margin $cap_margin {*}$::env(REPAIR_DESIGN_ARGS)
assign_new_cells

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

place_in_domains
detailed_placement
connect_supplies
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [stage_file place_setup rpt]
report_checks -path_delay min -group_path_count 20 > [stage_file place_hold rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [stage_file place_design_rules rpt]
set summary [open [stage_file place_timing rpt] w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

save_stage place
