# ---------------------------------------------------------------------------
# aon_power.tcl : instance power over a dumped stretch
# ---------------------------------------------------------------------------

# Design at the typical corner. OpenROAD links a netlist only after the
# cells' LEF.
foreach lef [split $::env(LEFS) ,] {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design link_trainer
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated
puts "STAGE design"

# Clocks
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_reg -period $::env(REG_PERIOD) [get_ports clk_reg]
set_propagated_clock [all_clocks]

# Activity of the stretch
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation
puts "STAGE activity"

# Power of every instance
set scene [sta::cmd_scene]
set out [open $::env(OUT_FILE) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts $out "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $out
puts "STAGE instances"

report_power -digits 6
puts "STAGE done"
