# ---------------------------------------------------------------------------
# read_views.tcl : hand-off views loaded as the chip would load them
# ---------------------------------------------------------------------------

foreach library $::env(LIBS) {
    read_liberty $library
}
foreach lef $::env(LEFS) {
    read_lef $lef
}

# ---------------------------------------------------------------------------
# Constraints and parasitics on the hand-off netlist
# ---------------------------------------------------------------------------

if {$::env(JOB) eq "sdc"} {
    read_verilog $::env(NETLIST)
    link_design link_trainer
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set out [open $::env(OUT) w]
    puts $out "clocks [llength [all_clocks]]"
    puts $out "setup [format %.4f [sta::worst_slack -max]]"
    puts $out "hold [format %.4f [sta::worst_slack -min]]"
    report_parasitic_annotation -report_unannotated
    close $out
    exit
}

# ---------------------------------------------------------------------------
# Block in a chip top, from its abstract and timing view
# ---------------------------------------------------------------------------

read_verilog $::env(TOP_V)
link_design chip_top
read_sdc $::env(TOP_SDC)

# Worst setup and hold slack of each port group
set groups [open $::env(GROUPS)]
set out [open $::env(OUT) w]
while {[gets $groups line] >= 0} {
    lassign $line name direction
    set ports [get_ports [lrange $line 2 end]]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts $out "$name $check none"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        puts $out [format "%s %s %.4f %s %s" $name $check [sta::time_sta_ui [$worst slack]] \
                       [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
    }
}
close $groups
close $out
