# ---------------------------------------------------------------------------
# finish.tcl : final checks and hand-off views of the routed design
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

open_stage_corners metal_eco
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

# Signal nets with two pins or more and no wire
set unrouted [open [stage_file final_unrouted rpt] w]
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        puts $unrouted "unrouted [$net getName]"
    }
}
puts $unrouted "routed_nets_checked $signal_nets"
close $unrouted

# Spare, decoupling and fill cells by supply
set tally [dict create]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[regexp {^u_(trainer|always_on)\.spare_} $name]} {
        set kind spare
    } elseif {[$master getName] in $decap_cells} {
        set kind [$master getName]
    } elseif {[$master getName] in $fill_cells} {
        set kind fill
    } else {
        continue
    }
    set supply ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set supply [[$iterm getNet] getName]
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict update tally "$kind $supply" entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
        set entry [list [incr count] [expr {$total + $area}]]
    }
}
set cells_report [open [stage_file final_cells rpt] w]
puts $cells_report [format "%-16s %-8s %8s %12s" kind supply cells area_um2]
foreach key [lsort [dict keys $tally]] {
    lassign $key kind supply
    lassign [dict get $tally $key] count area
    puts $cells_report [format "%-16s %-8s %8d %12.1f" $kind $supply $count $area]
}
close $cells_report

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

read_extracted_parasitics final

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [stage_file final_setup rpt]
report_checks -path_delay min -group_path_count 20 > [stage_file final_hold rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [stage_file final_design_rules rpt]
set summary [open [stage_file final_timing rpt] w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]
write_verilog -include_pwr_gnd [stage_file final_power v]
write_sdc [stage_file final sdc]
