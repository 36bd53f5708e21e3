# ---------------------------------------------------------------------------
# views.tcl : hand-off abstract, timing views and parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One corner a session, because a session with several corners gives the
# fast view the slow clock-to-output.
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

array set corner_libs [list \
    slow $slow_libs \
    typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast $fast_libs]
read_libraries $corner_libs($corner)
read_db [stage_file final odb]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $view_dir/$design.$corner.spef
read_spef $view_dir/$design.$corner.spef

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# The view is written without the neighbour's driving cell, which the
# integrator's own timing adds again.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $view_dir/$design.$corner.lib

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
}
