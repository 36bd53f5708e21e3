# ---------------------------------------------------------------------------
# ir_allbusy.tcl : static drop of each rail at given instance powers
# ---------------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set supply  $::env(SUPPLY_V)

# Both solvers read the same layout, from DEF: OpenROAD cannot read the
# router's database.
foreach lef [split $::env(LEFS) ,] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The flow leaves its timing values on the layers, so the grid takes the
# technology LEF's sheet and cut resistances again.
set layers [open $::env(LAYER_FILE)]
while {[gets $layers line] >= 0} {
    lassign [split $line \t] name ohms
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
close $layers

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER   { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
        GROUND  { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# ---------------------------------------------------------------------------
# Instance powers
# ---------------------------------------------------------------------------

# The power table names instances without the escapes that the database
# keeps, so names are matched with those escapes taken out.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}

set table [open $::env(POWER_FILE)]
set count 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $by_name $name]} {
        puts "POWER UNKNOWN $name"
        exit 1
    }
    set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
    incr count
}
close $table
puts "POWER SET $count"

# ---------------------------------------------------------------------------
# Sources and solution per rail
# ---------------------------------------------------------------------------

# Each tap of the chip grid is the block's pin shape on its rail. The
# sources are squares as wide as the pin, stacked along its length.
# TAPS_KEPT above zero keeps only that many taps a rail.
set kept $::env(TAPS_KEPT)
foreach name [split $::env(NETS) ,] {
    set net [$block findNet $name]
    set volts [expr {[$net getSigType] eq "GROUND" ? 0 : $supply}]
    set dbu [$block getDbUnitsPerMicron]
    set sources [open $out_dir/$name.sources w]
    set taps 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {$kept > 0 && $taps >= $kept} {
                    continue
                }
                set width  [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
                set steps  [expr {max(1, int(round($length / $width)))}]
                set along_x [expr {[$box getDX] > [$box getDY]}]
                for {set step 0} {$step < $steps} {incr step} {
                    set offset [expr {($step + 0.5) * $length / $steps}]
                    if {$along_x} {
                        set x [expr {[$box xMin] / double($dbu) + $offset}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    } else {
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                        set y [expr {[$box yMin] / double($dbu) + $offset}]
                    }
                    puts $sources [format "%.3f, %.3f, %.3f, %g" $x $y $width $volts]
                }
                incr taps
            }
        }
    }
    close $sources
    puts "TAPS $name $taps"

    analyze_power_grid -net $name -vsrc $out_dir/$name.sources \
        -voltage_file $out_dir/$name.voltage.csv -enable_em -em_outfile $out_dir/$name.current.csv
    puts "SOLVED $name"
}
