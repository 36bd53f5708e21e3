# ---------------------------------------------------------------------------
# read_views.tcl : hand-off views loaded as the chip would load them
# ---------------------------------------------------------------------------

# Setup and hold slack of every port in the groups file
proc port_slacks {group_file out_file} {
    set groups [open $group_file]
    set out [open $out_file w]
    while {[gets $groups line] >= 0} {
        lassign $line name direction
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach port [get_ports [lrange $line 2 end]] {
            foreach {check delay} {setup max hold min} {
                set slack none
                foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                    set value [sta::time_sta_ui [$path slack]]
                    if {$slack eq "none" || $value < $slack} {
                        set slack $value
                    }
                }
                if {$slack ne "none"} {
                    set slack [format %.4f $slack]
                }
                puts $out "$name [get_full_name $port] $check $slack"
            }
        }
    }
    close $groups
    close $out
}

foreach library $::env(LIBS) {
    read_liberty $library
}

# ---------------------------------------------------------------------------
# Sign-off's own layout, parasitics and constraints
# ---------------------------------------------------------------------------

# The constraints are the ones sign-off wrote back after reading the
# project's, so no helper is sourced and the reference pins stay as they were.
# They were written with loads in fF, which read as pF unless the units say so.
if {$::env(JOB) eq "reference"} {
    read_db $::env(ODB)
    read_spef $::env(SPEF)
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(SDC)
    port_slacks $::env(GROUPS) $::env(OUT)
    exit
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

port_slacks $::env(GROUPS) $::env(OUT)
