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
# SRAM clocks
# ---------------------------------------------------------------------------

# An SRAM gives its read data 5.2 ns after its clock at the slow corner,
# against 5.8 ns for the period, while most of its inputs have time to
# spare. Its clock pin moves up the tree, from a buffer to that buffer's own
# input, while its read paths have less slack than its inputs by more than
# sram_clock_gap, and at most sram_clock_levels buffers. A buffer left with
# no load is removed.
proc worst_input_slack {name} {
    set worst 1e9
    foreach pin [get_pins $name/A_*] {
        if {[get_property $pin direction] ne "input" || [get_name $pin] eq "A_CLK"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend srams $inst
    }
}
estimate_parasitics -placement
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [$sram findITerm A_CLK]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set read_slack [get_property [lindex [find_timing_paths -from [get_cells $name] -path_delay max] 0] slack]
        set input_slack [worst_input_slack $name]
        if {$input_slack - $read_slack < $sram_clock_gap} {
            break
        }
        set net    [$clock_pin getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set upper_net [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper_net

        # A wide rule tapered at the SRAM's close pins left wires touching
        # the neighbouring pins' wires, unseen by the router, so the net
        # loses it.
        if {[$upper_net getNonDefaultRule] ne "NULL"} {
            $upper_net setNonDefaultRule NULL
        }
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
    }
    puts [format "sram clock: %s up %d buffers, read %+.3f ns, inputs %+.3f ns before the last step" \
        $name $level $read_slack $input_slack]
}

# Moved up, several SRAM clock pins can land on one buf_2 of the tree. Its
# slew at the pins then exceeded the SRAM's limit (0.83 ns against 0.595 at
# the slow corner) and slowed the read data, so such a buffer takes the
# largest tree buffer.
set largest_buffer [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set resized {}
foreach sram $srams {
    set net [[$sram findITerm A_CLK] getNet]
    set shared 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock] && [[$iterm getMTerm] getName] eq "A_CLK"} {
            incr shared
        }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$shared > 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]] && $driver ni $resized} {
        $driver swapMaster $largest_buffer
        lappend resized $driver
        puts "sram clock: [$driver getName] drives $shared SRAM clocks, now [$largest_buffer getName]"
    }
}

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
