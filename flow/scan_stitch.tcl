# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location after global placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $term connect $net
    }
    return $net
}

# Clock port behind a pin, through buffers, inverters and the clock gate.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Data input of the always-on clamp that drives a port, when that input is
# tied: the two-input cell of u_clamp_scan left by synthesis.
proc tied_clamp_input {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match "*u_clamp_scan*" [$driver getName]]} {
        return ""
    }
    set tied {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list $::tie_low_cell $::tie_high_cell]} {
                lappend tied $iterm
            }
        }
    }
    return [expr {[llength $tied] == 1 ? [lindex $tied 0] : ""}]
}

# ---------------------------------------------------------------------------
# Chain members
# ---------------------------------------------------------------------------

# Chains 0 and 1 take the always-on clk_core flops of the north and south
# halves, chain 2 the clk_reg flops, and the switched flops fill chains 3
# and up.
set centre_y [expr {[[$block getDieArea] yCenter] / double($dbu)}]
set members [dict create]
set switched_flops {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    set group  [$inst getGroup]
    set clock  [clock_source [$inst findITerm CLK]]
    set origin [$inst getLocation]
    set x [expr {[lindex $origin 0] / double($dbu)}]
    set y [expr {[lindex $origin 1] / double($dbu)}]
    if {$group ne "NULL" && [$group getName] eq "TRN"} {
        if {$clock ne "clk_core"} {
            error "scan: switched flop [$inst getName] is clocked from '$clock'"
        }
        lappend switched_flops [list $inst $x $y]
    } elseif {$clock eq "clk_reg"} {
        dict lappend members 2 [list $inst $x $y]
    } elseif {$clock eq "clk_core"} {
        dict lappend members [expr {$y > $centre_y ? 0 : 1}] [list $inst $x $y]
    } else {
        error "scan: always-on flop [$inst getName] is clocked from '$clock'"
    }
}

# The strip is cut along x into slices of equal flop count, one per chain.
set switched_chains [expr {$scan_chains - 3}]
set total [llength $switched_flops]
if {$total > $switched_chains * $scan_chain_limit} {
    error "scan: $total switched flops exceed $switched_chains chains of $scan_chain_limit"
}
set per_chain [expr {int(ceil($total / double($switched_chains)))}]
set sorted [lsort -real -index 1 $switched_flops]
for {set chain 0} {$chain < $switched_chains} {incr chain} {
    dict set members [expr {$chain + 3}] \
        [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

# ---------------------------------------------------------------------------
# Order within a chain
# ---------------------------------------------------------------------------

# A chain snakes through columns of its slice, up one and down the next, so
# that each scan wire spans about one column.
proc snake {flops column_width} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set iso_net [port_net pwr_iso_en]
set clamp_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set record [open [stage_file scan_chains txt] w]
puts $record "# chain position instance clock domain"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [snake [dict get $members $chain] $scan_column_width]
    if {[llength $flops] == 0} {
        error "scan: chain $chain is empty"
    }

    # A chain never ends on a synchronizer's first stage.
    set last [lindex $flops end 0]
    if {[string match "*meta_q*" [$last getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        set domain [expr {$chain >= 3 ? "VDD_TRN" : "VDD"}]
        set clock  [expr {$chain == 2 ? "clk_reg" : "clk_core"}]
        puts $record "$chain $position [string map {\\ {}} [$inst getName]] $clock $domain"
        incr position
    }

    # A switched chain leaves through the RTL's clamp when synthesis kept it:
    # its data input, still tied, takes the chain. Otherwise the port's old
    # driver, a tie, goes and a clamp held low by isolation is added.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_term getNet]
    set kept_clamp [expr {$chain >= 3 && $out_net ne "NULL" ? [tied_clamp_input $out_net] : ""}]
    if {$kept_clamp ne ""} {
        $kept_clamp connect $previous
        puts "scan: chain $chain leaves through [[$kept_clamp getInst] getName]"
        puts "scan: chain $chain has [llength $flops] flops"
        continue
    }
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                # The tie, or a buffer that synthesis put behind a shared
                # tie, drives nothing else once the port is taken.
                set master [[$driver getMaster] getName]
                if {$master in [list $tie_low_cell $tie_high_cell] || [regexp {^sg13g2_(buf|inv)_} $master]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        $out_term disconnect
        if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
            odb::dbNet_destroy $out_net
        }
    }
    if {$chain >= 3} {
        set clamp [odb::dbInst_create $block $clamp_master "scan_out_clamp_$chain"]
        [$block findGroup AON] addInst $clamp
        [$clamp findITerm A] connect $iso_net
        [$clamp findITerm B_N] connect $previous
        set previous [odb::dbNet_create $block "scan_out_clamped_$chain"]
        [$clamp findITerm Y] connect $previous
    }
    $out_term connect $previous
    puts "scan: chain $chain has [llength $flops] flops"
}
close $record
