# ---------------------------------------------------------------------------
# floorplan.tcl : outline, domains, macros, pins and scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

proc die_x {x} { return [expr {$x + $::core_margin}] }
proc die_y {y} { return [expr {$y + $::core_margin}] }

proc die_box {box} {
    lassign $box x0 y0 x1 y1
    return [list [die_x $x0] [die_y $y0] [die_x $x1] [die_y $y1]]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries $slow_libs
read_verilog $::env(NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline and switched domain
# ---------------------------------------------------------------------------

create_voltage_domain TRN -area [die_box $switched_box]
initialize_floorplan -die_area $die_box -core_area $core_box -site $site \
    -gap $domain_gap

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch \
        -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Each flop is rebuilt as its scan twin under the same name. The scan data
# input stays open until the chains are stitched after global placement.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"

# ---------------------------------------------------------------------------
# Domain members
# ---------------------------------------------------------------------------

# Registers, macros and the wrappers' cells keep their path, but flat
# synthesis names its logic gates afresh. Such a gate is always-on when it
# leads, through other unnamed gates, into an always-on cell or an output
# port, and switched otherwise, so that no switched cell ever drives the
# always-on domain. A gate that reads the isolation enable is a clamp: it
# is always-on, and the logic behind it stays switched.
proc domain_path {name} {
    return [expr {[string match "u_trainer.*" $name] ? "TRN"
                  : [string match "u_always_on.*" $name] ? "AON" : ""}]
}

set isolation_nets [dict create]
set pending [list [[$block findBTerm pwr_iso_en] getNet]]
while {[llength $pending]} {
    set next {}
    foreach net $pending {
        dict set isolation_nets $net 1
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $isolation_nets [$output getNet]]} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set pending $next
}

proc reads_isolation {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::isolation_nets [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

set always_on_seeds {}
foreach inst [$block getInsts] {
    if {[domain_path [$inst getName]] eq "AON"} {
        lappend always_on_seeds $inst
    }
}
foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
        lappend always_on_seeds [$term getNet]
    }
}

set loose_always_on [dict create]
set pending $always_on_seeds
while {[llength $pending]} {
    set next {}
    foreach item $pending {
        if {[string match "*dbNet*" $item]} {
            set nets [list $item]
        } else {
            # A named clamp is a seed too, but only its enable is followed:
            # the logic behind its data input stays switched.
            set clamp [reads_isolation $item]
            set nets {}
            foreach iterm [$item getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    if {$clamp && ![dict exists $::isolation_nets [$iterm getNet]]} {
                        continue
                    }
                    lappend nets [$iterm getNet]
                }
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set name [$driver getName]
                if {[domain_path $name] eq "" && ![dict exists $loose_always_on $name]} {
                    dict set loose_always_on $name 1
                    if {![reads_isolation $driver]} {
                        lappend next $driver
                    }
                }
            }
        }
    }
    set pending $next
}

set switched_group  [$block findGroup TRN]
set always_on_group [odb::dbGroup_create $block AON]
set loose_switched 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set domain [domain_path $name]
    if {$domain eq ""} {
        if {[dict exists $loose_always_on $name]} {
            set domain AON
        } else {
            set domain TRN
            incr loose_switched
        }
    }
    if {$domain eq "TRN"} {
        $switched_group addInst $inst
    } else {
        $always_on_group addInst $inst
    }
}
puts "domains: [llength [$switched_group getInsts]] cells switched, [llength [$always_on_group getInsts]] always-on"
puts "domains: of the unnamed gates $loose_switched are switched, [dict size $loose_always_on] always-on"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set sram_width  [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]

# Eight banks fill each bank row with equal gaps. North banks are upright
# with their pins facing down, south banks mirrored so that their pins face up.
set bank_gap [expr {($bank_row_x1 - $bank_row_x0 - 8 * $sram_width) / 7.0}]
set north_y  [expr {$north_bank_top - $sram_height}]
set south_y  $south_bank_low

# Front-end column, north to south: capture0 over capture1 with their pins
# facing across a channel, vector_store in the middle, capture2 over
# capture3 facing likewise.
set capture_y [dict create \
    0 [list $north_y R0] \
    1 [list [expr {$north_y - $channel - $sram_height}] MX] \
    2 [list [expr {$south_y + $sram_height + $channel}] R0] \
    3 [list $south_y MX]]
set vector_y [expr {($north_y - $channel - $sram_height + $south_y + 2 * $sram_height + $channel) / 2.0 - $sram_height / 2.0}]

set macro_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        set column [expr {$bank % 8}]
        set x [expr {$bank_row_x0 + $column * ($sram_width + $bank_gap)}]
        if {$bank < 8} {
            set place [list $x $north_y R0]
        } else {
            set place [list $x $south_y MX]
        }
    } elseif {[regexp {g_capture\\?\[(\d+)\\?\]} $name -> capture]} {
        lassign [dict get $capture_y $capture] y orient
        set place [list $front_x $y $orient]
    } elseif {[string match "*u_vector_store*" $name]} {
        set place [list $front_x $vector_y R0]
    } else {
        error "floorplan: no place for macro $name"
    }
    lassign $place x y orient
    set x [snap_down [die_x $x] 0.48]
    set y [snap [die_y $y] 0.005]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend macro_places $name $x $y $orient
}
if {[llength $macro_places] != 4 * 21} {
    error "floorplan: found [expr {[llength $macro_places] / 4}] SRAMs, expected 21"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Rows stop a halo short of every SRAM. The channels between banks are
# narrower than the least row piece, so they take no cells, which keeps
# global routing from choking at their mouths.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ---------------------------------------------------------------------------
# Read registers
# ---------------------------------------------------------------------------

# The read data leaves an SRAM 5.13 ns into the 6.45 ns period, so each
# wrapper's read register is fixed in the rows at its macro's pin edge,
# under the pin that it samples. The placer would else pull it toward the
# crossbar and leave the wire on the read path.
proc read_register {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return ""
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D"} {
                return $inst
            }
            continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && ![$inst isBlock]} {
            set found [read_register $output [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set pinned 0
foreach {name x y orient} $macro_places {
    set macro [$block findInst $name]
    set box   [$macro getBBox]
    set pins_low [expr {$orient eq "R0"}]
    set halo_dbu [expr {round($macro_halo * $dbu)}]

    # The two rows nearest the pin edge, outside the halo
    set candidates {}
    set row_piece [dict create]
    dict for {row_y pieces} $rows_by_y {
        foreach piece $pieces {
            lassign $piece row_x0 row_x1
            if {$row_x0 > [$box xMin] || $row_x1 < [$box xMax]} {
                continue
            }
            if {$pins_low && $row_y + $row_height <= [$box yMin] - $halo_dbu} {
                lappend candidates [list [expr {[$box yMin] - $row_y}] $row_y]
                dict set row_piece $row_y $piece
            } elseif {!$pins_low && $row_y >= [$box yMax] + $halo_dbu} {
                lappend candidates [list [expr {$row_y - [$box yMax]}] $row_y]
                dict set row_piece $row_y $piece
            }
        }
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 1] {lindex $entry 1}]
    if {[llength $rows] < 2} {
        error "floorplan: no rows at the pin edge of $name"
    }

    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
            continue
        }
        set register [read_register $iterm 3]
        if {$register ne "" && ![$register isFixed]} {
            lappend registers [list $register [expr {[[$iterm getBBox] xCenter]}]]
        }
    }

    # Alternate rows by pin order, each row filled west to east.
    set cursor [dict create]
    set index 0
    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry register pin_x
        set row_y [lindex $rows [expr {$index % [llength $rows]}]]
        set width [[$register getMaster] getWidth]
        set left  [expr {max($pin_x - $width / 2, [$box xMin], [dict exists $cursor $row_y] ? [dict get $cursor $row_y] : 0)}]
        lassign [dict get $row_piece $row_y] row_x0 row_x1 row_orient
        set left [expr {$row_x0 + int(ceil(($left - $row_x0) / double($site_width))) * $site_width}]
        $register setOrient $row_orient
        $register setLocation $left $row_y
        $register setPlacementStatus FIRM
        dict set cursor $row_y [expr {$left + $width}]
        incr index
        incr pinned
    }
}
puts "floorplan: $pinned read registers fixed at their SRAM pins"

# ---------------------------------------------------------------------------
# Switched clock gate
# ---------------------------------------------------------------------------

# The always-on gate that drives the switched tree stands in the north band
# under the clk_core pin, so that its tree spreads from the middle of the
# strip rather than from the west column.
set gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match $switched_clock_gate [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq ""} {
    error "floorplan: no switched clock gate $switched_clock_gate"
}
set gate_x [snap_down [expr {$die_width / 2.0 - [[$gate getMaster] getWidth] / (2.0 * $dbu)}] 0.48]
set gate_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2 * [[$gate getMaster] getHeight] / double($dbu)}]
$gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
$gate setOrient R0
$gate setPlacementStatus FIRM

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_row {pins layer edge from to} {
    set count [llength $pins]
    if {$count == 0} {
        return
    }
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        switch $edge {
            north { set location [list [snap $along 0.48] $::die_height] }
            south { set location [list [snap $along 0.48] 0] }
            west  { set location [list 0 [snap $along 0.42]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# North: samples and bytes above the front-end column, taps in tap order
# across the bank row, the core clock at the centre.
set north_inputs [concat [bus_bits rx_smp_data 24] rx_smp_valid rx_smp_first \
                      [bus_bits rx_byte_data 8] rx_byte_valid]
set centre [expr {$die_width / 2.0}]
place_row $north_inputs $pin_layer_ns north [die_x [expr {$front_x1 - 160}]] [die_x [expr {$front_x1 - 10}]]
place_pin -pin_name clk_core -layer $pin_layer_ns -location [list [snap $centre 0.48] $die_height] \
    -force_to_die_boundary

proc place_taps {bus layer edge from to centre} {
    set bits [bus_bits $bus 768]
    set west [lrange $bits 0 383]
    set east [lrange $bits 384 end]
    place_row $west $layer $edge $from [expr {$centre - 10}]
    place_row $east $layer $edge [expr {$centre + 10}] $to
}
set tap_x0 [die_x [expr {$bank_row_x0 + 10}]]
set tap_x1 [die_x [expr {$bank_row_x1 - 10}]]
place_taps ff_tap $pin_layer_ns north $tap_x0 $tap_x1 $centre

# South: pilot and bytes below the front-end column, feedback taps in order.
set south_outputs [concat [bus_bits tx_pilot_data 2] tx_pilot_valid \
                       [bus_bits tx_byte_data 8] tx_byte_valid]
place_row $south_outputs $pin_layer_ns south [die_x [expr {$front_x1 - 140}]] [die_x [expr {$front_x1 - 30}]]
place_taps fb_tap $pin_layer_ns south $tap_x0 $tap_x1 $centre

# West, north to south: register port, power control, resets, clocks, scan.
set west_pins [concat reg_req reg_we [bus_bits reg_addr 12] [bus_bits reg_wdata 32] \
                   reg_ack reg_err [bus_bits reg_rdata 32] \
                   pwr_iso_en pwr_done rst_core_n rst_reg_n rst_trn_n clk_reg \
                   scan_en test_mode [bus_bits scan_in 16] [bus_bits scan_out 16]]
place_row [lreverse $west_pins] $pin_layer_we west [die_y 60] [die_y [expr {$core_height - 60}]]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

save_stage floorplan
