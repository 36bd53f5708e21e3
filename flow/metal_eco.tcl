# ---------------------------------------------------------------------------
# metal_eco.tcl : metal-only timing fix with spare cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

open_stage_corners eco
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Each edit names a spare cell, the net that now drives it and the load
# pins that move to its output. A spare in the switched region serves
# switched nets only. Release 2.0 is a new base and has no edit; release
# 1.2's list stands in that release's commit.
set spare_edits {}

set block [ord::get_db_block]

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc corner_slacks {} {
    set slacks {}
    foreach corner $::corner_names {
        lappend slacks $corner setup [sta::worst_slack -max -corner $corner]
        lappend slacks $corner hold [sta::worst_slack -min -corner $corner]
    }
    return $slacks
}

read_extracted_parasitics metal_eco
set slacks_before [corner_slacks]
set start_cells [cell_places]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $net
}

proc find_pin {path} {
    set split [string last / $path]
    set inst  [$::block findInst [string range $path 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $path"
    }
    return $iterm
}

# Wires of every net that an edit touches, the tie nets included, are
# taken up before the routes are updated.
set touched [dict create]
if {[llength $spare_edits]} {
    global_route -start_incremental
}

set used {}
foreach {spare_name source_name load_pins} $spare_edits {
    set spare [$block findInst $spare_name]
    if {$spare eq "NULL" || ![string match "*spare_*" $spare_name]} {
        error "metal_eco: $spare_name is no spare cell"
    }
    set input  [$spare findITerm A]
    set output [$spare findITerm X]
    if {$output eq "NULL"} {
        set output [$spare findITerm Y]
    }
    set tie [$input getNet]
    if {$tie eq "NULL" || [$output getNet] ne "NULL"} {
        error "metal_eco: $spare_name is already in use"
    }
    set source [find_net $source_name]

    # Spares, their tie nets and the port nets are kept from repair, so the
    # mark is lifted while they are joined anew.
    set kept [$spare isDoNotTouch]
    set tie_kept [$tie isDoNotTouch]
    set source_kept [$source isDoNotTouch]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $source setDoNotTouch 0
    $input disconnect
    $input connect $source
    set out_net [odb::dbNet_create $block ${spare_name}_out]
    $output connect $out_net
    foreach path $load_pins {
        set iterm [find_pin $path]
        if {[$iterm getNet] ne $source} {
            error "metal_eco: $path is not on $source_name"
        }
        $iterm disconnect
        $iterm connect $out_net
    }
    $spare setDoNotTouch $kept
    $tie setDoNotTouch $tie_kept
    $source setDoNotTouch $source_kept

    foreach net [list $tie $source $out_net] {
        dict set touched [$net getName] 1
    }
    lappend used $spare_name [[$spare getMaster] getName] $source_name [llength $load_pins]
}

foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# With no edit the routed design is kept as it stands.
if {[dict size $touched]} {
    # The router moves the wires of neighbours to make room, which took 481
    # nets and every routing layer along. Every net that no edit touched is
    # therefore held as a special net, which the routers leave as it is, while
    # the touched nets are routed.
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setSpecial
            lappend held $net
        }
    }

    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -end_incremental -congestion_report_file [stage_file metal_eco_congestion rpt]
    # No diode may be added, so an antenna is mended by a change of layer
    # alone, with the router's options for that from the tool settings.
    detailed_route -output_drc [stage_file metal_eco_drc rpt] {*}$::env(ECO_ROUTE_ARGS)

    foreach net $held {
        $net clearSpecial
    }
}
set rerouted [dict size $touched]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

detailed_route -check_only -output_drc [stage_file metal_eco_drc rpt]
read_extracted_parasitics metal_eco

set drc_count [llength [regexp -all -inline -line {^\s*violation type} \
    [exec cat [stage_file metal_eco_drc rpt]]]]
set antenna_count [check_antennas]
set slacks_after [corner_slacks]

# Every cell, fill and decoupling cells too, keeps its master and place.
set added 0
set resized 0
set moved 0
set final_cells [cell_places]
dict for {name place} $final_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $place 0]} {
        incr resized
    } elseif {[dict get $start_cells $name] ne $place} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] - [dict size $final_cells] + $added}]

set report [open [stage_file metal_eco rpt] w]
puts $report [format "%-28s %d" "spare cells used" [expr {[llength $used] / 4}]]
puts $report [format "%-28s %d" "cells added" $added]
puts $report [format "%-28s %d" "cells removed" $removed]
puts $report [format "%-28s %d" "cells resized" $resized]
puts $report [format "%-28s %d" "cells moved" $moved]
puts $report [format "%-28s %d" "nets routed again" $rerouted]
puts $report [format "%-28s %d" "router DRC violations" $drc_count]
puts $report [format "%-28s %d" "antenna violations" $antenna_count]
puts $report ""
puts $report [format "%-8s %-8s %10s %10s" corner check before_ns after_ns]
foreach {corner check before} $slacks_before {corner_after check_after after} $slacks_after {
    puts $report [format "%-8s %-8s %+10.3f %+10.3f" $corner $check $before $after]
}
puts $report ""
foreach {spare master source loads} $used {
    puts $report [format "used      %-36s %-14s from %s, %d loads" $spare $master $source $loads]
}
close $report

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [stage_file metal_eco_setup rpt]
report_checks -path_delay min -group_path_count 20 > [stage_file metal_eco_hold rpt]

if {$added || $removed || $resized || $moved} {
    error "metal_eco: cells changed: $added added, $removed removed, $resized resized, $moved moved"
}

save_stage metal_eco
