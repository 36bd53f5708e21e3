# ---------------------------------------------------------------------------
# eco.tcl : timing repair of the routed design on extracted wires
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

open_stage_corners route
set_dont_use $dont_use_cells
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free, as in the route stage, so that the shift
# paths keep their hold repair.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

# Master, place, domain and signal nets of every cell but the fillers
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [group_name $inst] $nets]
    }
    return $states
}

proc corner_slacks {} {
    set slacks {}
    foreach corner $::corner_names {
        lappend slacks $corner setup [sta::worst_slack -max -corner $corner]
        lappend slacks $corner hold [sta::worst_slack -min -corner $corner]
    }
    return $slacks
}

# Added cells are judged into their domains as in the route stage. Cells
# that keep their master and domain are locked for the legalization and get
# their own status back after it, so only new and resized cells move.
proc legalize_changed_cells {routed} {
    assign_new_cells
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $routed $name]} {
            continue
        }
        lassign [dict get $routed $name] master location orient group
        if {$master ne [[$inst getMaster] getName] || $group ne [group_name $inst]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    place_in_domains
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    connect_supplies
}

# The repair takes the sites that it needs from the decoupling cells, as
# from fill. Every other decoupling cell returns to where it stood when the
# design was routed, so that no Metal1 comes new beside a wire.
proc decap_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::decap_cells} {
            lappend places [list [$inst getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

proc restore_decaps {places} {
    set block [ord::get_db_block]
    set starts [dict create]
    set ends   [dict create]
    set spans  [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y row} $spans {
        set row [lsort -integer -index 0 $row]
        dict set starts $y [lmap span $row {lindex $span 0}]
        dict set ends   $y [lmap span $row {lindex $span 1}]
    }

    set restored 0
    set dropped  0
    foreach place $places {
        lassign $place name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        if {[dict exists $starts $y]} {
            set index [lsearch -bisect -integer [dict get $starts $y] [expr {$x1 - 1}]]
            if {$index >= 0 && [lindex [dict get $ends $y] $index] > $x} {
                incr dropped
                continue
            }
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    connect_supplies
    puts "eco: $restored decoupling cells restored, $dropped gave their sites to repair"
    return $dropped
}

# Pins over their slew or load limit, from the timer's report, each with
# the kind and the limit
proc limit_violators {} {
    set file [stage_file eco_limits rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set kind ""
    foreach line [split [exec cat $file] "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name limit]} {
            lappend pins [list $name $kind $limit]
        }
    }
    return $pins
}

# The net of each pin over its limit gets a stronger driver until the pin
# is clear of the flow's slew margin: a buffer or inverter grows one drive
# strength a round, and any other cell gets a buffer beside it that drives
# the net. Returns the number of cells changed or added.
proc strengthen_limit_drivers {} {
    set block [ord::get_db_block]
    set watched [dict create]
    set changes 0
    for {set round 0} {$round < 6} {incr round} {
        foreach entry [limit_violators] {
            lassign $entry name kind limit
            dict set watched $name [list $kind $limit]
        }
        set grown 0
        dict for {name entry} $watched {
            lassign $entry kind limit
            set pin [sta::find_pin $name]
            set over [expr {[get_property $pin slew_max] > $limit * (1.0 - $::slew_margin / 100.0)}]
            if {$kind eq "capacitance"} {
                set over [expr {[lsearch -index 0 [limit_violators] $name] >= 0}]
            }
            if {!$over} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            }
            if {$driver eq ""} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set inst [$block findInst [get_full_name $cell]]
            if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
                set next [dict get {1 2 2 4 4 8 8 16 16 {}} $size]
                if {$next ne "" && [replace_cell [get_full_name $cell] ${family}_$next]} {
                    incr grown
                }
            } else {
                set iterm [$inst findITerm [get_property $driver lib_pin_name]]
                set net [$iterm getNet]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
                    "limit_[$net getId]_buf"]
                set feed [odb::dbNet_create $block "limit_[$net getId]_net"]
                $iterm disconnect
                $iterm connect $feed
                [$buffer findITerm A] connect $feed
                [$buffer findITerm X] connect $net
                $buffer setLocation {*}[$inst getLocation]
                $buffer setPlacementStatus PLACED
                incr grown
            }
        }
        incr changes $grown
        if {$grown == 0} {
            break
        }
    }
    return $changes
}

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

read_extracted_parasitics eco
set slacks_before [corner_slacks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Over the capture SRAMs only Metal5 and TopMetal1 pass, between the grid's
# straps, and the hold buffers of their inputs crowd in there. On release
# 2.3's layout the detailed router left more nets than tracks over three of
# them in every further call, so the new wires are kept off them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*g_capture*} [$inst getName]]} {
        set box [$inst getBBox]
        set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        foreach layer {Metal5 TopMetal1} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 0.5
        }
    }
}
set routed_cells [cell_states]

# A pass repairs, places the changes and routes them, then extracts the
# wires again. Where the rows beside an SRAM's pins are full, legalization
# can put the hold buffers of those pins far from them, beyond another
# SRAM, and the long wires then take the pins over their slew limit. A
# further pass mends the extracted design while any pin is over its slew or
# load limit or setup or hold fails, at most four more times.
set changed 0
set rerouted 0
set decaps_dropped 0
set eco_passes 0
while 1 {
    incr eco_passes
    global_route -start_incremental
    set pass_cells [cell_states]

    # The wires are extracted here, so hold takes the margin of the clock
    # tree stage. The larger margin of the route stage covers the change
    # from global routes to extracted wires, which is already in these
    # figures. Pins are not swapped and gates not cloned, so that the logic
    # keeps its form. A further pass only strengthens the drivers of the
    # nets over their limits, and repairs setup or hold only where they
    # fail: a repair of the whole design would buffer the reset nets anew
    # and pad every endpoint that meets hold narrowly, and move hundreds
    # of cells beside the SRAMs again.
    if {$eco_passes == 1} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$::env(REPAIR_DESIGN_ARGS)
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
    } else {
        puts "eco pass $eco_passes: [strengthen_limit_drivers] drivers strengthened or added"
        if {[sta::worst_slack -max] < 0} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
        }
        if {[sta::worst_slack -min] < 0} {
            repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
        }
    }

    if {[cell_states] eq $pass_cells} {
        break
    }
    set changed 1

    # -----------------------------------------------------------------------
    # Placement and routing of the changes
    # -----------------------------------------------------------------------

    set decaps [decap_places]
    remove_fillers
    legalize_changed_cells $pass_cells

    # A cell that was added, resized or moved loses the wires of all its
    # nets, and a cell that was only joined anew those of the nets on the
    # pins that changed, since their pins no longer meet the wires.
    set block [ord::get_db_block]
    set touched [dict create]
    dict for {name state} [cell_states] {
        lassign $state master location orient group pins
        set old_pins {}
        if {[dict exists $pass_cells $name]} {
            set old_state [dict get $pass_cells $name]
            if {$old_state eq $state} {
                continue
            }
            if {[lrange $old_state 0 2] eq [lrange $state 0 2]} {
                set old_pins [lindex $old_state 4]
            }
        }
        foreach {pin net_name} $pins {
            if {[dict exists $old_pins $pin] && [dict get $old_pins $pin] eq $net_name} {
                continue
            }
            dict set touched $net_name 1
            if {[dict exists $old_pins $pin]} {
                dict set touched [dict get $old_pins $pin] 1
            }
        }
        foreach {pin net_name} $old_pins {
            if {![dict exists $pins $pin]} {
                dict set touched $net_name 1
            }
        }
    }
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [stage_file eco_congestion rpt]

    repair_antennas $antenna_cell -ratio_margin 30
    legalize_changed_cells $pass_cells
    incr decaps_dropped [restore_decaps $decaps]

    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr rerouted
        }
    }
    detailed_route -output_drc [stage_file eco_drc rpt]

    # The router stops once its count of violations no longer falls. A
    # further call goes on from the wires that it left.
    for {set pass 0} {$pass < 3} {incr pass} {
        set markers 0
        if {[file exists [stage_file eco_drc rpt]]} {
            set markers [regexp -all -line {^\s*violation type} [exec cat [stage_file eco_drc rpt]]]
        }
        if {$markers == 0} {
            break
        }
        puts "eco route: $markers violations left, routing again"
        detailed_route -output_drc [stage_file eco_drc rpt]
    }

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose

    read_extracted_parasitics eco

    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco pass %d: %d pins over their slew or load limit, setup %+.3f ns, hold %+.3f ns on extracted wires" \
        $eco_passes $over $setup $hold]
    if {($over == 0 && $setup >= 0 && $hold >= 0) || $eco_passes >= 5} {
        break
    }
}

# ---------------------------------------------------------------------------
# Violations left on nets that no pass touched
# ---------------------------------------------------------------------------

# The route stage can hand on a violation that the router did not clear,
# on a net that no repair touches, and then no later call goes back to
# it. The nets named in the violations left lose their wires and are
# routed anew, global route first, at most three times.
proc violation_nets {file} {
    set names {}
    foreach line [split [exec cat $file] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
    }
    return [lsort -unique $names]
}

set cleared 0
for {set round 0} {$round < 3} {incr round} {
    detailed_route -check_only -output_drc [stage_file eco_drc rpt]
    set names [violation_nets [stage_file eco_drc rpt]]
    if {[llength $names] == 0} {
        break
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: the violation names net $name, which the design does not hold"
        }
        if {[$net isSpecial]} {
            error "eco: a violation is left on the supply net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [stage_file eco_congestion rpt]
    puts "eco route: [llength $names] nets with violations left routed anew: [join $names { }]"
    detailed_route -output_drc [stage_file eco_drc rpt]
    incr cleared [llength $names]
}
if {$cleared > 0} {
    read_extracted_parasitics eco
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

detailed_route -check_only -output_drc [stage_file eco_drc rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} \
    [exec cat [stage_file eco_drc rpt]]]]
set antenna_count [check_antennas]
set slacks_after [corner_slacks]

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [stage_file eco_setup rpt]
report_checks -path_delay min -group_path_count 20 > [stage_file eco_hold rpt]
set summary [open [stage_file eco_timing rpt] w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# Changes against the routed design
set final_cells [cell_states]
set added {}
set removed {}
set resized {}
set moved 0
set regrouped 0
dict for {name state} $final_cells {
    if {![dict exists $routed_cells $name]} {
        lappend added [format "added     %-60s %s" $name [lindex $state 0]]
        continue
    }
    lassign [dict get $routed_cells $name] master location orient group
    if {$master ne [lindex $state 0]} {
        lappend resized [format "resized   %-60s %s to %s" $name $master [lindex $state 0]]
    }
    if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
        incr moved
    }
    if {$group ne [lindex $state 3]} {
        incr regrouped
    }
}
dict for {name state} $routed_cells {
    if {![dict exists $final_cells $name]} {
        lappend removed [format "removed   %-60s %s" $name [lindex $state 0]]
    }
}

set report [open [stage_file eco rpt] w]
puts $report [format "%-28s %s" "design changed" [expr {$changed ? "yes" : "no"}]]
puts $report [format "%-28s %d" "repair passes" $eco_passes]
puts $report [format "%-28s %d" "cells added" [llength $added]]
puts $report [format "%-28s %d" "cells resized" [llength $resized]]
puts $report [format "%-28s %d" "cells removed" [llength $removed]]
puts $report [format "%-28s %d" "cells moved" $moved]
puts $report [format "%-28s %d" "cells changing domain" $regrouped]
puts $report [format "%-28s %d" "nets routed again" $rerouted]
puts $report [format "%-28s %d" "nets routed anew for violations" $cleared]
puts $report [format "%-28s %d of %d" "decoupling cells removed" $decaps_dropped [llength $decaps]]
puts $report [format "%-28s %d" "router DRC violations" $drc_count]
puts $report [format "%-28s %d" "antenna violations" $antenna_count]
puts $report ""
puts $report [format "%-8s %-8s %10s %10s" corner check before_ns after_ns]
foreach {corner check before} $slacks_before {corner_after check_after after} $slacks_after {
    puts $report [format "%-8s %-8s %+10.3f %+10.3f" $corner $check $before $after]
}
puts $report ""
foreach line [concat $added $resized $removed] {
    puts $report $line
}
close $report
puts "eco: [expr {$changed ? {changed} : {unchanged}}], [llength $added] added,\
    [llength $resized] resized, [llength $removed] removed, $rerouted nets routed again"

save_stage eco
