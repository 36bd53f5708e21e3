# ---------------------------------------------------------------------------
# spares.tcl : spare cell groups in both supply domains
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ---------------------------------------------------------------------------
# Group sites, in microns on the die
# ---------------------------------------------------------------------------

set region [lindex [[$block findRegion TRN] getBoundaries] 0]
set region_x0 [expr {[$region xMin] / double($dbu)}]
set region_y0 [expr {[$region yMin] / double($dbu)}]
set region_x1 [expr {[$region xMax] / double($dbu)}]
set region_y1 [expr {[$region yMax] / double($dbu)}]

# SRAMs with their halo and room for half a group on each side
set keep_out {}
set halo_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend halo_boxes [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
        set margin [expr {$macro_halo + $spare_group_radius}]
        lappend keep_out [list \
            [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
            [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
    }
}

proc blocked {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A site that falls on an SRAM moves to the nearest side of it that is
# free and inside the region.
proc free_site {x y} {
    set inner [expr {$::spare_group_radius}]
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
            continue
        }
        set choices {}
        foreach {distance new_x new_y} [list \
                [expr {$x - $x0}] $x0 $y  [expr {$x1 - $x}] $x1 $y \
                [expr {$y - $y0}] $x $y0  [expr {$y1 - $y}] $x $y1] {
            if {$new_x < $::region_x0 + $inner || $new_x > $::region_x1 - $inner
                || $new_y < $::region_y0 + $inner || $new_y > $::region_y1 - $inner
                || [blocked $new_x $new_y]} {
                continue
            }
            lappend choices [list $distance $new_x $new_y]
        }
        if {![llength $choices]} {
            error "spares: no free site near ($x, $y)"
        }
        lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
        break
    }
    return [list $x $y]
}

# The switched region takes a regular grid. Each always-on band takes a row
# of sites along its middle, and the west column a column of them.
set sites {}
set column_pitch [expr {($region_x1 - $region_x0) / $spare_columns}]
set row_pitch    [expr {($region_y1 - $region_y0) / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$region_x0 + ($column + 0.5) * $column_pitch}]
        set y [expr {$region_y0 + ($row + 0.5) * $row_pitch}]
        lappend sites u_trainer.spare_r${row}_c[format %02d $column] TRN {*}[free_site $x $y]
    }
}

# ---------------------------------------------------------------------------
# Gap sites in the switched region
# ---------------------------------------------------------------------------

# A grid site moved off an SRAM leaves the channels between SRAMs beyond
# reach. The free rows are sampled, and while a sample lies farther than
# spare_reach from every site, a new site is added where it covers the most
# such samples. Candidates go through free_site like the grid's own.
set step    $spare_sample_step
set reach2  [expr {$spare_reach * $spare_reach}]
set columns [expr {int(($region_x1 - $region_x0) / $step)}]
set lines   [expr {int(($region_y1 - $region_y0) / $step)}]

proc in_halo {x y} {
    foreach box $::halo_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc cover {x y} {
    set first_column [expr {max(0, int(($x - $::spare_reach - $::region_x0) / $::step))}]
    set last_column  [expr {min($::columns - 1, int(($x + $::spare_reach - $::region_x0) / $::step))}]
    set first_line   [expr {max(0, int(($y - $::spare_reach - $::region_y0) / $::step))}]
    set last_line    [expr {min($::lines - 1, int(($y + $::spare_reach - $::region_y0) / $::step))}]
    for {set i $first_column} {$i <= $last_column} {incr i} {
        set dx [expr {$::region_x0 + ($i + 0.5) * $::step - $x}]
        for {set j $first_line} {$j <= $last_line} {incr j} {
            set dy [expr {$::region_y0 + ($j + 0.5) * $::step - $y}]
            if {$dx * $dx + $dy * $dy <= $::reach2} {
                set ::covered($i,$j) 1
            }
        }
    }
}

array set covered {}
foreach {name domain x y} $sites {
    cover $x $y
}
set open_points {}
for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$region_x0 + ($i + 0.5) * $step}]
    for {set j 0} {$j < $lines} {incr j} {
        if {![info exists covered($i,$j)]} {
            set y [expr {$region_y0 + ($j + 0.5) * $step}]
            if {![in_halo $x $y]} {
                lappend open_points $x $y
            }
        }
    }
}

set inner [expr {$spare_group_radius}]
set gap_count 0
while {[llength $open_points]} {
    lassign $open_points point_x point_y
    set best {}
    set best_score -1
    for {set cx [expr {$point_x - $spare_reach}]} {$cx <= $point_x + $spare_reach} {set cx [expr {$cx + 4 * $step}]} {
        for {set cy [expr {$point_y - $spare_reach}]} {$cy <= $point_y + $spare_reach} {set cy [expr {$cy + 4 * $step}]} {
            if {$cx < $region_x0 + $inner || $cx > $region_x1 - $inner
                || $cy < $region_y0 + $inner || $cy > $region_y1 - $inner
                || [catch {free_site $cx $cy} candidate]} {
                continue
            }
            lassign $candidate sx sy
            if {($sx - $point_x) ** 2 + ($sy - $point_y) ** 2 > $reach2} {
                continue
            }
            set score 0
            foreach {x y} $open_points {
                if {($sx - $x) ** 2 + ($sy - $y) ** 2 <= $reach2} {
                    incr score
                }
            }
            if {$score > $best_score} {
                set best_score $score
                set best $candidate
            }
        }
    }
    if {![llength $best]} {
        error "spares: no site reaches ($point_x, $point_y)"
    }
    lassign $best sx sy
    lappend sites u_trainer.spare_gap_$gap_count TRN $sx $sy
    puts [format "spares: gap site %d at (%.1f, %.1f) for %d samples" $gap_count $sx $sy $best_score]
    incr gap_count
    set remaining {}
    foreach {x y} $open_points {
        if {($sx - $x) ** 2 + ($sy - $y) ** 2 > $reach2} {
            lappend remaining $x $y
        }
    }
    set open_points $remaining
}

set core_x0 [expr {$core_margin + $west_width}]
set core_x1 [expr {$die_width - $core_margin}]
set band_pitch [expr {($core_x1 - $core_x0) / $band_spare_sites}]
for {set k 0} {$k < $band_spare_sites} {incr k} {
    set x [expr {$core_x0 + ($k + 0.5) * $band_pitch}]
    lappend sites u_always_on.spare_south_[format %02d $k] AON $x \
        [expr {$core_margin + $band_height / 2.0}]
    lappend sites u_always_on.spare_north_[format %02d $k] AON $x \
        [expr {$die_height - $core_margin - $band_height / 2.0}]
}
set column_low  [expr {$core_margin + $band_height}]
set column_high [expr {$die_height - $core_margin - $band_height}]
set west_pitch  [expr {($column_high - $column_low) / $west_spare_sites}]
for {set k 0} {$k < $west_spare_sites} {incr k} {
    lappend sites u_always_on.spare_west_$k AON [expr {$core_margin + $west_width / 2.0}] \
        [expr {$column_low + ($k + 0.5) * $west_pitch}]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Every input is tied low: the flops are held in reset with their clock at
# 0, so no spare switches. Each tie cell takes at most the Liberty's fanout
# limit less one.
proc add_cell {group_name suffix master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master ${group_name}.$suffix]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set row_height [expr {[[$db findMaster $tie_low_cell] getHeight] / double($dbu)}]
set spare_count [dict create TRN 0 AON 0]
set spare_area  [dict create TRN 0.0 AON 0.0]
set groups [dict create TRN [$block findGroup TRN] AON [$block findGroup AON]]

foreach {group_name domain x_site y_site} $sites {
    set cells {}
    set counts [dict create]
    foreach master_name $spare_masters {
        dict incr counts $master_name
        set short [string map {sg13g2_ ""} $master_name]
        lappend cells $master_name ${short}_[dict get $counts $master_name]
    }
    set inputs 0
    foreach {master_name suffix} $cells {
        set master [$db findMaster $master_name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set ties [expr {int(ceil($inputs / double($spare_tie_fanout)))}]
    for {set k 1} {$k <= $ties} {incr k} {
        lappend cells $tie_low_cell tie_$k
    }

    # Cells side by side in rows of the group's width, centred on the site.
    # Legalization moves them onto free sites nearby.
    set x [expr {$x_site - $spare_group_radius}]
    set y [expr {$y_site - $row_height}]
    set made {}
    foreach {master_name suffix} $cells {
        set width [expr {[[$db findMaster $master_name] getWidth] / double($dbu)}]
        if {$x + $width > $x_site + $spare_group_radius} {
            set x [expr {$x_site - $spare_group_radius}]
            set y [expr {$y + $row_height}]
        }
        set inst [add_cell $group_name $suffix $master_name $x $y]
        [dict get $groups $domain] addInst $inst
        lappend made $inst
        set x [expr {$x + $width}]
        dict incr spare_count $domain
        dict set spare_area $domain [expr {[dict get $spare_area $domain] + $width * $row_height}]
    }

    # Ties to inputs, and the ties and logic kept from repair. The flops are
    # left free, since the tree builder stops at a flop that repair may not
    # touch.
    set tie_insts [lrange $made end-[expr {$ties - 1}] end]
    set tie_index 0
    set tie_nets {}
    set loads 0
    set net NULL
    foreach inst [lrange $made 0 end-$ties] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$net eq "NULL" || $loads == $spare_tie_fanout} {
                set tie [lindex $tie_insts $tie_index]
                incr tie_index
                set net [odb::dbNet_create $block [$tie getName]_lo]
                [$tie findITerm L_LO] connect $net
                lappend tie_nets $net
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
        if {![string match "*sdf*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach tie $tie_insts {
        $tie setDoNotTouch 1
    }
    foreach tie_net $tie_nets {
        $tie_net setDoNotTouch 1
    }
}

set group_count [expr {[llength $sites] / 4}]
puts "spares: $group_count groups,\
    [dict get $spare_count TRN] cells switched ([format %.0f [dict get $spare_area TRN]] um2),\
    [dict get $spare_count AON] always-on ([format %.0f [dict get $spare_area AON]] um2)"
