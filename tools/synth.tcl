# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of link_trainer
# ---------------------------------------------------------------------------

set top    link_trainer
set root   [file dirname [file dirname [file normalize [info script]]]]
set output [file join $root [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/synth"}]]
file mkdir $output

# ===========================================================================
# Libraries
# ===========================================================================

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

# The standard cells come first because the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef       $kit/sg13g2_sram/lef/${sram}.lef

# Delay cells stay free for hold repair, and scan flops and clock gates are
# placed by hand or by the scan step, never by synthesis.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_sighold
    sg13g2_dlygate4sd*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
}

# ===========================================================================
# Sources
# ===========================================================================

set list_file [file join $root [expr {[info exists env(SYNTH_FILE_LIST)] ? $env(SYNTH_FILE_LIST) : "rtl/files.f"}]]
set sources {}
set include_dirs {}
set channel [open $list_file]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend include_dirs -include [file join $root $folder]
    } else {
        lappend sources [file join $root $line]
    }
}
close $channel

# LANES and any other top parameter may come from the environment.
set parameters {}
foreach name {LANES} {
    if {[info exists env($name)]} { lappend parameters -parameter $name=$env($name) }
}

read_rtl -top $top {*}$include_dirs {*}$parameters {*}$sources

# ===========================================================================
# Settings
# ===========================================================================

set_thread_count 8

# Registers keep their names, values and polarity so that sign-off can pair
# them with the RTL, at the price of a few percent of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ===========================================================================
# Constraints
# ===========================================================================

read_sdc -read_dir /opt/signoff $root/constraints/trainer_on.sdc

# Synthesis builds for a late derate 5% above sign-off's, which leaves room
# for what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay

# An always-enabled clock gate would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The isolation clamps are instantiated cells; kept, they stay between the
# switched outputs and every always-on reader.
foreach clamp_cell {sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1} {
    set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name == $clamp_cell"]
}

# ===========================================================================
# Synthesis
# ===========================================================================

file delete -force $output/stages
synthesize -stages $output/stages

# ===========================================================================
# Results
# ===========================================================================

write_netlist $output/$top.v

report_results                     > $output/$top.results.rpt
report_cell_usage                  > $output/$top.cells.rpt
report_estimate -path_count 4      > $output/$top.estimate.rpt
report_checks -group_path_count 20 > $output/$top.timing.rpt
report_check_types -violators      > $output/$top.design_rules.rpt
report_self_check                  > $output/$top.self_check.rpt
