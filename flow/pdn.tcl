# ---------------------------------------------------------------------------
# pdn.tcl : supply pads and grids of the always-on and switched domains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

foreach {name type} {VDD POWER VDD_TRN POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}
connect_supplies

# ---------------------------------------------------------------------------
# Lower grids, one per domain
# ---------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name TRN -region TRN -power VDD_TRN -ground VSS

define_pdn_grid -name always_on -voltage_domains CORE
add_pdn_stripe -grid always_on -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid always_on -layer Metal4 -width $strap_width -pitch $metal4_pitch -offset 20.0
add_pdn_stripe -grid always_on -layer Metal5 -width $strap_width -pitch $band_metal5_pitch -offset 4.0
add_pdn_connect -grid always_on -layers {Metal1 Metal4}
add_pdn_connect -grid always_on -layers {Metal4 Metal5}

# The west column is fed only from the bands, about 400 um west of the
# nearest VDD pad. On its one Metal4 VDD strap the drop up the column
# reached 14 mV, so a TopMetal1 pair runs its full height.
add_pdn_stripe -grid always_on -layer TopMetal1 -width $top_strap_width \
    -spacing $west_top_spacing -pitch $west_top_pitch -offset $west_top_offset \
    -number_of_straps 1
add_pdn_connect -grid always_on -layers {Metal5 TopMetal1}

define_pdn_grid -name switched -voltage_domains TRN
add_pdn_stripe -grid switched -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid switched -layer Metal4 -width $strap_width -pitch $metal4_pitch -offset 20.0
add_pdn_stripe -grid switched -layer Metal5 -width $region_metal5_width -pitch $region_metal5_pitch -offset 8.0
add_pdn_connect -grid switched -layers {Metal1 Metal4}
add_pdn_connect -grid switched -layers {Metal4 Metal5}

# The SRAMs' supply pins run upright on Metal4 under the switched grid's
# Metal5 straps, which need only the vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains TRN \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# ---------------------------------------------------------------------------
# TopMetal1 straps and pads
# ---------------------------------------------------------------------------

# The chip's TopMetal2 drops at five sites per rail. At each site the three
# pads are offset in x and y, and every rail's straps run only through its
# own pads. VDD crosses the switched region on its own straps alone, and
# VSS straps run the full height so that the two domains' grounds are
# joined in metal. pdngen keeps a core grid out of a region, so these
# straps are drawn directly.
set top_layer [$tech findLayer TopMetal1]
set core      [$block getCoreArea]
set core_low  [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set region    [lindex [[$block findRegion TRN] getBoundaries] 0]
set region_low   [expr {[$region yMin] / double($dbu)}]
set region_high  [expr {[$region yMax] / double($dbu)}]
set region_left  [expr {[$region xMin] / double($dbu)}]
set region_right [expr {[$region xMax] / double($dbu)}]

proc microns_to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc top_strap {net_name x y0 y1 {width ""}} {
    if {$width eq ""} {
        set width $::top_strap_width
    }
    set wire [odb::dbSWire_create [$::block findNet $net_name] ROUTED]
    set half [expr {$width / 2.0}]
    odb::dbSBox_create $wire $::top_layer \
        [microns_to_dbu [expr {$x - $half}]] [microns_to_dbu $y0] \
        [microns_to_dbu [expr {$x + $half}]] [microns_to_dbu $y1] STRIPE
}

set site_pitch [expr {$die_width / 5.0}]
set top_pitch  [expr {$site_pitch / $straps_per_site}]
set site_x {}
for {set k 0} {$k < 5} {incr k} {
    lappend site_x [expr {(2 * $k + 1) / 10.0 * $die_width}]
}

foreach x_site $site_x {
    top_strap VDD [expr {$x_site - $pad_x_offset}] $core_low $core_high
    for {set m [expr {-$straps_per_site / 2}]} {$m < $straps_per_site / 2} {incr m} {
        set width  [expr {$m == 0 ? $pad_strap_width : $top_strap_width}]
        set margin [expr {$width / 2.0 + 2.0}]
        set x [expr {$x_site + $m * $top_pitch}]
        if {$x > $region_left + $margin && $x < $region_right - $margin} {
            top_strap VDD_TRN $x $region_low $region_high $width
        }
        set x [expr {$x + $pad_x_offset}]
        if {$x > $region_left + $margin && $x < $region_right - $margin} {
            top_strap VSS $x $core_low $core_high $width
        }
    }
}

# Pads: the design's only supply pins.
set centre_y [expr {$die_height / 2.0}]
set pad_offsets [dict create \
    VDD     [list [expr {-$pad_x_offset}] [expr {-$pad_y_offset}]] \
    VDD_TRN [list 0 0] \
    VSS     [list $pad_x_offset $pad_y_offset]]
lassign $pad_size pad_width pad_height
dict for {net_name offset} $pad_offsets {
    set net [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    lassign $offset dx dy
    foreach x_site $site_x {
        set x [expr {$x_site + $dx}]
        set y [expr {$centre_y + $dy}]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top_layer \
            [microns_to_dbu [expr {$x - $pad_width / 2.0}]] [microns_to_dbu [expr {$y - $pad_height / 2.0}]] \
            [microns_to_dbu [expr {$x + $pad_width / 2.0}]] [microns_to_dbu [expr {$y + $pad_height / 2.0}]]
        $pin setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Vias from the top straps down
# ---------------------------------------------------------------------------

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRN
define_pdn_grid -existing
add_pdn_connect -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

foreach net_name {VDD VDD_TRN VSS} {
    check_power_grid -net $net_name -error_file [stage_file pdn_$net_name rpt]
}

save_stage pdn
