# ---------------------------------------------------------------------------
# clock_trees.tcl : clock arrivals and slews of one mode and corner
# ---------------------------------------------------------------------------

source flow/settings.tcl

set corner $::env(CORNER)
foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Parasitics of another layout leave nets partly annotated. Drivers with no
# load have no wire and are the only ones allowed to go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set partial -1
set listing ""
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated} $line -> count]} {
        set listing unannotated
    } elseif {[regexp {Found (\d+) partially unannotated} $line -> count]} {
        set partial $count
        set listing partial
    } elseif {$listing eq "unannotated" && [string trim $line] ne ""} {
        set pin [get_pins -quiet [string trim $line]]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
        }
    }
}
puts "ANNOTATION $missing $partial"

# The tree's arrivals do not depend on the port delays, so the constraints
# are read as before the tree, which spares the mean-arrival searches.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock networks
# ---------------------------------------------------------------------------

set gate_name u_always_on.u_power_control.u_trainer_clock_gate.u_cell
set gate [get_cells -quiet $gate_name]
if {[llength $gate] != 1} {
    puts "ERROR no clock gate $gate_name"
    exit 1
}

# Walk each clock from its port through every pin that carries it, and note
# whether the switched clock gate lies on the way.
set sinks {}
set tree_pins {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pending {}
    foreach source [get_property $clock sources] {
        dict set tree_pins [get_full_name $source] $clock_name
        lappend pending [list [get_nets -quiet [get_full_name $source]] 0]
    }
    set visited {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gated
        set pending [lrange $pending 1 end]
        if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            dict set tree_pins [get_full_name $pin] $clock_name
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock]} {
                set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
                dict set sinks [get_full_name $pin] [list $clock_name $gated $macro]
                continue
            }
            set through [expr {$gated || [get_full_name $cell] eq $gate_name}]
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {![sta::is_clock $output]} continue
                dict set tree_pins [get_full_name $output] $clock_name
                lappend pending [list [get_nets -quiet -of_objects $output] $through]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc summary {label pins} {
    set late {}
    foreach pin $pins {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {$value ne "" && $value > -1e9 && $value < 1e9} {
            lappend late $value
        }
    }
    if {![llength $late]} {
        puts "$label 0"
        return
    }
    set low  [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "%s %d %.4f %.4f %.4f %.4f" $label [llength $late] $low $mean $high [expr {$high - $low}]]
}

set groups [dict create always_on {} switched {} sram {} register_clock {}]
dict for {pin facts} $sinks {
    lassign $facts clock_name gated macro
    if {$macro} {
        dict lappend groups sram $pin
    } elseif {$clock_name eq "clk_reg"} {
        dict lappend groups register_clock $pin
    } elseif {$gated} {
        dict lappend groups switched $pin
    } else {
        dict lappend groups always_on $pin
    }
}
dict for {group pins} $groups {
    summary "DOMAIN $group" $pins
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The interfaces of the Link Trainer Interface, section 1
set interfaces {
    rx_smp    in  {rx_smp_data* rx_smp_valid rx_smp_first}
    rx_byte   in  {rx_byte_data* rx_byte_valid}
    ff_tap    out {ff_tap*}
    tx_pilot  out {tx_pilot_data* tx_pilot_valid}
    tx_byte   out {tx_byte_data* tx_byte_valid}
    fb_tap    out {fb_tap*}
    reg_in    in  {reg_req reg_we reg_addr* reg_wdata*}
    reg_out   out {reg_ack reg_err reg_rdata*}
    pwr_done  out {pwr_done}
    scan_in   in  {scan_in*}
    scan_out  out {scan_out*}
}
foreach {interface direction patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    set registers {}
    if {$direction eq "in"} {
        foreach pin [get_fanout -from $ports -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
                dict set registers [get_full_name $clock_pin] 1
            }
        }
    } else {
        foreach pin [get_fanin -to $ports -startpoints_only -flat] {
            if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
                dict set registers [get_full_name $pin] 1
            }
        }
    }
    set by_clock [dict create]
    foreach pin [dict keys $registers] {
        set clock_name [expr {[dict exists $sinks $pin] ? [lindex [dict get $sinks $pin] 0] : "none"}]
        dict lappend by_clock $clock_name $pin
    }
    if {![dict size $by_clock]} {
        puts "PORT $interface [llength $ports] - 0"
    }
    dict for {clock_name pins} $by_clock {
        summary "PORT $interface [llength $ports] $clock_name" $pins
    }
}

# ---------------------------------------------------------------------------
# Slew on the clock paths
# ---------------------------------------------------------------------------

# CLOCK_SLEW_LIMITS holds clock:limit pairs read from the constraints'
# set_max_transition -clock_path, and is empty when they set none.
foreach entry $::env(CLOCK_SLEW_LIMITS) {
    lassign [split $entry :] clock_name limit
    set count 0
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {pin owner} $tree_pins {
        if {$owner ne $clock_name} continue
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports $pin]
        }
        if {[catch {get_property $object slew_max} slew] || $slew eq ""} {
            puts "ERROR no slew at $pin"
            exit 1
        }
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$slew > $limit} {
            incr over
            puts [format "OVER %s %.4f %.4f" $pin $slew $limit]
        }
    }
    puts [format "SLEW %s %d %.4f %.4f %d %s" $clock_name $count $worst $limit $over $worst_pin]
}

puts "DONE"
