# ---------------------------------------------------------------------------
# common.sdc : environment, scan ports and exceptions of every mode
# ---------------------------------------------------------------------------

# Every mode's constraints set core_period, the functional core clock's
# period, ahead of this file. The crossing and reset bounds below take it.
set power_control u_always_on.u_power_control
set register_port u_always_on.u_register_port

# ===========================================================================
# Environment
# ===========================================================================

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Hand-off timing views leave the neighbour's driver out, because the
# integrator's timing adds it again.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load         0.020                         [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

# ===========================================================================
# Scan ports
# ===========================================================================

# Chain 2 holds the clk_reg flops and every other chain runs on clk_core. The
# tester gets 40% of the period at each end, the register port's share.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set clock  [expr {$chain == 2 ? "clk_reg" : "clk_core"}]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}[at_mean_arrival $clock] -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# ===========================================================================
# Asynchronous inputs
# ===========================================================================

set core_reset_sync    [get_cells $power_control.u_core_reset_sync.*_q*]
set trainer_reset_sync [get_cells $power_control.u_trainer_reset_sync_a.meta_q*]
set port_reset_sync    [get_cells [list $register_port.u_reset_sync.*_q* $register_port.u_core_reset_sync.*_q*]]

# Outside test mode each reset port reaches only its synchronizers. A bound
# of one core period lands an assertion in every stage within one cycle, and
# an asynchronous edge has no hold relation to the clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
set_false_path -hold                     -from [get_ports rst_core_n] -to $core_reset_sync
# rst_trn_n is sampled as data by its first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_trn_n]  -to $trainer_reset_sync
set_false_path -hold                     -from [get_ports rst_trn_n]  -to $trainer_reset_sync
# rst_reg_n clears the clk_reg half and is sampled as data by the core half's
# first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n]  -to $port_reset_sync
set_false_path -hold                     -from [get_ports rst_reg_n]  -to $port_reset_sync
# End of the reset port bounds.

# pwr_iso_en gets no bound, because every mode holds it by case analysis and
# a bound would match no path. It reaches the clock gate only through a
# synchronizer.

# pwr_done is synchronized by its reader, the chip's power controller, on a
# clock of its own. It gets a bound of one core period in place of a budget,
# and no hold check against clk_core.
set_max_delay $core_period -ignore_clock_latency -to [get_ports pwr_done]
set_false_path -hold                     -to [get_ports pwr_done]
# End of the pwr_done bound.

# ===========================================================================
# Register bridge
# ===========================================================================

set reg_to_core_sync [get_cells [list \
    $register_port.u_request_sync.meta_q* \
    $register_port.u_status_ack_sync.meta_q*]]
set core_to_reg_sync [get_cells [list \
    $register_port.u_isolation_sync.meta_q* \
    $register_port.u_switched_reset_sync.meta_q* \
    $register_port.u_core_ready_sync.meta_q* \
    $register_port.u_answer_sync.meta_q* \
    $register_port.u_status_sync.meta_q*]]
set request_hold     [get_cells [list \
    $register_port.address_hold_q* \
    $register_port.write_data_hold_q* \
    $register_port.write_hold_q*]]
set answer_hold      [get_cells [list \
    $register_port.read_data_hold_q* \
    $register_port.answer_error_hold_q* \
    $register_port.status_hold_q*]]

# The two clocks meet only at synchronizer first stages and at holding
# registers that stay stable for two or more cycles of the reading clock
# before it samples them. Every crossing is bounded to one core period, the
# shorter of the two, and has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg]  -to $reg_to_core_sync
set_false_path -hold                     -from [get_clocks clk_reg]  -to $reg_to_core_sync
# Answer, status and reset toggles into clk_reg.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_reg_sync
set_false_path -hold                     -from [get_clocks clk_core] -to $core_to_reg_sync
# Request words held in clk_reg, read by clk_core.
set_max_delay $core_period -ignore_clock_latency -from $request_hold          -to [get_clocks clk_core]
set_false_path -hold                     -from $request_hold          -to [get_clocks clk_core]
# Answer and status words held in clk_core, read by clk_reg.
set_max_delay $core_period -ignore_clock_latency -from $answer_hold           -to [get_clocks clk_reg]
set_false_path -hold                     -from $answer_hold           -to [get_clocks clk_reg]
# End of the bridge bounds.
