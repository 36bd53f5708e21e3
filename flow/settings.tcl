# ---------------------------------------------------------------------------
# settings.tcl : libraries, outline and settings of every layout stage
# ---------------------------------------------------------------------------

set design     link_trainer
set build_dir  $::env(BUILD_DIR)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master  RM_IHPSG13_1P_256x32_c2_bm_bist

# The technology and cell LEF are the open flow's copies of the kit's, the
# views that sign-off reads. The kit's own technology LEF names its TopVia1
# rule otherwise, and a DEF written with it does not load there.
set views     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef  $views/sg13g2_tech.lef
set cell_lef  $views/sg13g2_stdcell.lef
set sram_lef  $kit/sg13g2_sram/lef/$sram_master.lef
set sram_gds  $kit/sg13g2_sram/gds/$sram_master.gds
set cell_gds  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Probe and hold cells carry metal on every layer, and the decap cells break
# Metal1 spacing after routing.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_decap_* sg13g2_antennanp}
set decap_cells    {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set tie_high_cell  sg13g2_tiehi
set tie_low_cell   sg13g2_tielo
set antenna_cell   sg13g2_antennanp

# ---------------------------------------------------------------------------
# Outline, in microns from the die's south-west corner
# ---------------------------------------------------------------------------

# The core holds 292 rows of 9,198 sites (4,415.04 x 1,103.76 um, 4:1), and
# the die adds three rows and 21 sites around it.
set site         CoreSite
set die_width    4435.20
set die_height   1126.44
set core_margin  10.0

set die_box   [list 0 0 $die_width $die_height]
set core_box  [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

# Domains, in core coordinates: always-on bands along both long edges, an
# always-on column at the west end and the switched region inside them
set band_height    34.0
set west_width     80.0
set domain_gap     10.0
set south_band_box [list 0 0 $core_width $band_height]
set north_band_box [list 0 [expr {$core_height - $band_height}] $core_width $core_height]
set west_box       [list 0 $band_height $west_width [expr {$core_height - $band_height}]]
set switched_box   [list [expr {$west_width + $domain_gap}] [expr {$band_height + $domain_gap}] \
                       [expr {$core_width - $domain_gap}] \
                       [expr {$core_height - $band_height - $domain_gap}]]
lassign $switched_box switched_x0 switched_y0 switched_x1 switched_y1

# Macro places: the front-end column at the west end of the switched
# region, the bank rows from its east side to the region's east edge
set macro_inset        5.0
set front_column_width 610.0
set front_x        [expr {$switched_x0 + $macro_inset}]
set front_x1       [expr {$switched_x0 + $front_column_width}]
set bank_row_x0    [expr {$front_x1 + 10.0}]
set bank_row_x1    $switched_x1
set north_bank_top [expr {$switched_y1 - $macro_inset}]
set south_bank_low [expr {$switched_y0 + $macro_inset}]
set channel        60.0

set macro_halo     10.0
set row_min_width  20.0

# ---------------------------------------------------------------------------
# Layers and tracks
# ---------------------------------------------------------------------------

set signal_layers   Metal2-TopMetal1
set clock_layers    Metal2-Metal5
set pin_layer_ns    Metal2
set pin_layer_we    Metal3
set track_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch   0.48
set track_y_pitch   0.42

# Global-route derating: Metal2 is crowded by cell pins, which slows the
# detailed router, and Metal5 and TopMetal1 carry the grid. At 0.65 and
# 0.50 on Metal2 and Metal3 the crossbar at the middle of the strip
# overflowed the derated capacity, while detailed routing closed in
# minutes, so these two keep less in reserve.
set layer_adjustments {
    Metal2    0.40
    Metal3    0.30
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Each tap's whole current enters the grid through the TopMetal1 strap
# under its pad. At 10 um that strap spread it so little along its length
# that the Metal5 straps beside the pads carried up to 1.42 times their
# derated current limit with every unit at its busiest 256 cycles, so the
# switched and ground pad straps are 30 um wide.
#
# The switched region's Metal5 carries its current out from the taps. At
# the bands' pitch, against 30.24 um, the drop on VDD_TRN with every unit
# at its busiest 256 cycles fell from 1.82 to 1.41 % on run 11's placement.
#
# Near the taps the Metal1 rails carry a share of that current along the
# row, between Via1 arrays that feed them through stacks of 12 ohm. With
# 2 um straps one VDD_TRN rail carried 1.063 times its derated current
# limit with every unit at its busiest 256 cycles (run 30). On run 30's
# placement and power, the switched region's Metal5 at 3 um cut that rail
# to 0.936 and the drop from 0.94 to 0.80 %; 4 um cut it to 0.857 but
# took 40 % of Metal5's routing resource and overflowed the global route,
# and a denser Metal4 raised it (1.259 at 30 um).
set rail_width          0.44
set strap_width         2.0
set metal4_pitch        60.0
set band_metal5_pitch   15.12
set region_metal5_pitch 15.12
set region_metal5_width 3.0
set top_strap_width     10.0
set pad_strap_width     30.0
set west_top_offset     20.0
set west_top_spacing    20.0
set west_top_pitch      80.0
set straps_per_site     8
set pad_size            {10.0 20.0}
set pad_x_offset        40.0
set pad_y_offset        60.0

# ---------------------------------------------------------------------------
# Wire values
# ---------------------------------------------------------------------------

# Resistance in kohm and capacitance in pF per micron, fitted to the rcx
# extraction of a routed layout at the slow corner (maximum RC). The LEF's
# own values give half that capacitance, and the flow then met timing that
# sign-off missed by 2 ns.
set wire_values {
    signal  0.90e-3  2.20e-4
    clock   0.80e-3  2.10e-4
}

# Global routes run longer than the detailed ones, so the layers carry 0.87
# of the extracted capacitance, and their resistance includes the vias that
# the routes leave out.
set layer_values {
    Metal2     0.68e-3  1.33e-4
    Metal3     0.68e-3  1.79e-4
    Metal4     0.68e-3  1.71e-4
    Metal5     0.68e-3  1.85e-4
    TopMetal1  0.02e-3  1.15e-4
}
set via_values {
    Via1     0.020
    Via2     0.020
    Via3     0.020
    Via4     0.020
    TopVia1  0.004
}

# The fast corner takes the minimum RC, 0.88 of nominal against 1.12
set fast_capacitance_scale 0.786

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

set place_density        0.60
set max_wire_length      800

# Sign-off holds slew and load to the kit's Liberty limits at the slow,
# typical and fast corners, while the flow times the slow one alone.
set slew_margin          20
set cap_margin           20
set setup_margin         0.05

# The eco stage repairs setup on extracted wires to one percent of the
# 5.80 ns core period. The flow's extraction reads 2.2 % more capacitance
# than sign-off's, worth up to 50 ps on the worst path of release 1.2, and
# its Liberty revision reads slower pins still, so slack kept here stands
# at sign-off too. More costs cells and time on every path at once.
set eco_setup_margin     0.06

set case_ports           {scan_en test_mode pwr_iso_en}
set port_buffer_cell     sg13g2_buf_4

set scan_chains          16
set scan_chain_limit     1000
set scan_column_width    40.0

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# One group holds enough for a small fix in metal: inverters and buffers of
# two drives, the common two-input gates, an AOI, an OAI, a multiplexer and
# two scan flops with reset.
set spare_masters {
    sg13g2_inv_1    sg13g2_inv_4    sg13g2_buf_1    sg13g2_buf_4
    sg13g2_nand2_1  sg13g2_nor2_1   sg13g2_and2_1   sg13g2_or2_1
    sg13g2_a21oi_1  sg13g2_o21ai_1  sg13g2_mux2_1   sg13g2_xor2_1
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_tie_fanout   7
set spare_group_radius 14.0

# A 21 x 5 grid over the switched region puts every point within 145 um of
# a site, 15 sites along each band within 146 um and 4 up the west column
# within 136 um. A grid site that falls on an SRAM moves off it and leaves
# the channels between SRAMs out of reach, so gap sites are added until
# every free point of the region lies within spare_reach of a site. The
# floorplan check allows 150 um from a cell's centre to the centre of its
# nearest group, and the 5 um left over takes up the shift of a group's
# centre from its site in legalization (under 3 um).
set spare_columns      21
set spare_rows         5
set band_spare_sites   15
set west_spare_sites   4
set spare_reach        145.0
set spare_sample_step  2.5

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set cts_buffers          {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set hold_margin          0.1

# Hold into the SRAMs lost up to 0.07 ns from the global routes to the
# extracted wires at the fast corner, so the last repair keeps more in hand.
set routed_hold_margin   0.15

# An SRAM's clock moves up the tree while its inputs have this much more
# setup slack than its read paths; one tree buffer takes 0.2 to 0.4 ns from
# the one and gives it to the other.
set sram_clock_gap       0.5
set sram_clock_levels    3

set clock_gate_cell      sg13g2_slgcp_1
set switched_clock_gate  "*u_trainer_clock_gate*"

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

proc stage_file {stage suffix} {
    return $::build_dir/$stage.$suffix
}

proc read_libraries {libs} {
    foreach lib $libs {
        read_liberty $lib
    }
}

proc open_stage {stage} {
    read_libraries $::slow_libs
    read_db [stage_file $stage odb]
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# both.
proc open_stage_corners {stage} {
    set ::corner_names {slow fast}
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db [stage_file $stage odb]
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}

proc set_wire_values {} {
    set corners [expr {[info exists ::corner_names] ? $::corner_names : {""}}]
    foreach corner $corners {
        set scale  [expr {$corner eq "fast" ? $::fast_capacitance_scale : 1.0}]
        set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach {kind resistance capacitance} $::wire_values {
            set_wire_rc -$kind {*}$option -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {layer resistance capacitance} $::layer_values {
            set_layer_rc -layer $layer {*}$option -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {layer resistance} $::via_values {
            set_layer_rc -via $layer {*}$option -resistance $resistance
        }
    }
}

# Every cell of the switched group takes VDD_TRN, every other cell VDD, and
# fillers, which join no group, go by where they stand.
# Rules by region left region cells on the first rule's net without a
# warning, so the pins are joined here one by one.
proc connect_supplies {} {
    set block   [ord::get_db_block]
    set vdd     [$block findNet VDD]
    set vdd_trn [$block findNet VDD_TRN]
    set vss     [$block findNet VSS]
    set counts  [dict create VDD 0 VDD_TRN 0]
    set region [lindex [[$block findRegion TRN] getBoundaries] 0]
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set switched [expr {[$group getName] eq "TRN"}]
        } else {
            set box [$inst getBBox]
            set switched [expr {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax]
                                && [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]}]
        }
        set power [expr {$switched ? $vdd_trn : $vdd}]

        # Spare cells are kept from repair, which also bars their supply
        # pins, so the mark is lifted while they are joined.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER  { $iterm connect $power }
                GROUND { $iterm connect $vss }
            }
        }
        $inst setDoNotTouch $kept
        dict incr counts [$power getName]
    }
    puts "supplies: [dict get $counts VDD] cells on VDD, [dict get $counts VDD_TRN] on VDD_TRN"
}

# Cells added by repair, scan and the clock tree join no group, and repair
# moves loads between the buffers that it added before. At each call every
# added cell is judged again: it is switched when its driver is, or when
# every one of its loads is, and always-on otherwise. Cells on the isolation
# enable's buffer tree stay always-on. Tie cells follow the same rule, since
# scan stitching takes loads from them. Other netlist cells keep the group
# that the floorplan gave them.
proc domain_of_name {name} {
    return [expr {[string match "u_trainer.*" $name] ? "TRN"
                  : [string match "u_always_on.*" $name] ? "AON" : ""}]
}

proc group_name {inst} {
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc signal_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
            lappend nets $net
        }
    }
    return $nets
}

proc isolation_tree {block} {
    set cells [dict create]
    set seen [dict create]
    set port [$block findBTerm pwr_iso_en]
    set pending [expr {$port eq "NULL" ? {} : [list [$port getNet]]}]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [domain_of_name [$inst getName]] eq "TRN"} {
                    continue
                }
                dict set cells $inst 1
                if {[llength [signal_inputs $inst]] == 1} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set pending $next
    }
    return $cells
}

proc new_cell_domain {inst} {
    set loads 0
    set switched_loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                if {[group_name $peer] eq "TRN"} {
                    return TRN
                }
            } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                incr loads
                if {[group_name $peer] eq "TRN"} {
                    incr switched_loads
                }
            }
        }
        if {[$iterm isOutputSignal] && [llength [$net getBTerms]] > 0} {
            incr loads
        }
    }
    if {$loads == 0} {
        return ""
    }
    return [expr {$switched_loads == $loads ? "TRN" : "AON"}]
}

proc assign_new_cells {} {
    set block    [ord::get_db_block]
    set groups   [dict create TRN [$block findGroup TRN] AON [$block findGroup AON]]
    set clamps   [isolation_tree $block]
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set tie [expr {[[$inst getMaster] getName] in [list $::tie_low_cell $::tie_high_cell]}]
        if {[$inst isBlock] || [domain_of_name $name] ne "" || ([regexp {^_[0-9]+_$} $name] && !$tie)} {
            continue
        }
        if {[dict exists $clamps $inst]} {
            if {[group_name $inst] ne "AON"} {
                set_group $inst [dict get $groups AON]
            }
            continue
        }
        lappend added $inst
    }
    set rounds 0
    set changed 1
    while {$changed && $rounds < 100} {
        set changed 0
        incr rounds
        foreach inst $added {
            set verdict [new_cell_domain $inst]
            set current [group_name $inst]
            if {$verdict eq "" && $current eq ""} {
                set verdict AON
            }
            if {$verdict ne "" && $verdict ne $current} {
                set_group $inst [dict get $groups $verdict]
                set changed 1
            }
        }
    }
    set joined 0
    foreach inst $added {
        if {[group_name $inst] eq "TRN"} {
            incr joined
        }
    }
    puts "domains: of [llength $added] added cells $joined are switched, settled in $rounds rounds"
}

proc set_group {inst group} {
    set old [$inst getGroup]
    if {$old ne "NULL"} {
        $old removeInst $inst
    }
    $group addInst $inst
}

# Before each legalization, switched cells that lie outside the region are
# pulled into it, and always-on cells that the tree or repair dropped inside
# it are moved to the nearest always-on rows, since VDD reaches the region
# only on its top straps.
proc place_in_domains {} {
    set block  [ord::get_db_block]
    set region [lindex [[$block findRegion TRN] getBoundaries] 0]
    set gap    [expr {round($::domain_gap * [$block getDbUnitsPerMicron])}]
    set x0 [$region xMin]
    set y0 [$region yMin]
    set x1 [$region xMax]
    set y1 [$region yMax]
    set moved 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$inst isFixed] || [$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [$box xMin]
        set y [$box yMin]
        if {[$group getName] eq "TRN"} {
            set new_x [expr {min(max($x, $x0), $x1 - $width)}]
            set new_y [expr {min(max($y, $y0), $y1 - $height)}]
        } elseif {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set choices [list \
                [list [expr {$y + $height - $y0 + $gap}] $x [expr {$y0 - $gap - $height}]] \
                [list [expr {$y1 - $y + $gap}] $x [expr {$y1 + $gap}]] \
                [list [expr {$x + $width - $x0 + $gap}] [expr {$x0 - $gap - $width}] $y]]
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
        } else {
            continue
        }
        if {$new_x != $x || $new_y != $y} {
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    puts "domains: $moved cells moved into their domain's rows"
}
