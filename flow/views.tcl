# ---------------------------------------------------------------------------
# views.tcl : hand-off abstract, timing views, netlists and constraints
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The views read the cell Liberty that sign-off reads, the open flow's copy
# of the kit's, so that their figures are the signed-off ones. It is one
# revision older than the kit's own.
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs     $kit/sg13g2_sram/lib/$sram_master
array set corner_libs [list \
    slow [list $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_libs}_slow_1p08V_125C.lib] \
    typ  [list $platform_libs/sg13g2_stdcell_typ_1p20V_25C.lib  ${sram_libs}_typ_1p20V_25C.lib] \
    fast [list $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_libs}_fast_1p32V_m55C.lib]]

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# The budgets are written as numbers against one register clock pin for
# each clock. With every corner loaded, the helper picks the pin that lies
# nearest the mean arrival at all of them, so the file stands alone.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    define_corners slow typ fast
    foreach corner {slow typ fast} {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db [stage_file final odb]
    foreach corner {slow typ fast} {
        read_spef -corner $corner $view_dir/$design.$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set sdc $view_dir/$design.$mode.sdc
    write_sdc -digits 4 $sdc

    # With several corners loaded, the driving cells name the slow library,
    # and such a file does not read at another corner. The name is left out,
    # as in the project's constraints.
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    regsub -all { -library \S+} $text {} text
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
    exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

# One corner a session, because a session with several corners gives the
# fast view the slow clock-to-output.
set corner $::env(CORNER)
read_libraries $corner_libs($corner)
read_db [stage_file final odb]
read_spef $view_dir/$design.$corner.spef

# The view is written without the neighbour's driving cell, which the
# integrator's own timing adds again.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model serves every mode, so the mode ports are left free and keep
# their own arcs. The chip's constraints hold them.
unset_case_analysis [get_ports $case_ports]
write_timing_model -library_name ${design}_$corner $view_dir/$design.$corner.model.lib

# The port budgets count from the mean clock arrival at the registers,
# which the chip's tree has to match.
set latency [open $view_dir/$design.$corner.latency w]
foreach clock {clk_core clk_reg} {
    puts $latency [format "%-9s %.4f" $clock [mean_clock_arrival $clock]]
}
close $latency

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/$design.pg.v
}
