# ---------------------------------------------------------------------------
# scan_shift.sdc : scan shift timing on both clock ports
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# The reset and crossing bounds keep the functional core period, 5.80 ns
# for the 172 MHz grade unless CORE_PERIOD gives another.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 5.80}]

create_clock -name clk_core -period 40.00 [get_ports clk_core]
create_clock -name clk_reg  -period 40.00 [get_ports clk_reg]

# ===========================================================================
# Mode
# ===========================================================================

# Isolation released, so the switched chains reach their scan outputs
set_case_analysis 0 [get_ports pwr_iso_en]
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Clock gates held open and resets taken straight from their ports
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ===========================================================================
# clk_core ports
# ===========================================================================

# The neighbours shift too, so every functional port gets the scan ports'
# 40% of the period on its own clock.
set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -max 16.0 [get_ports {rx_smp_* rx_byte_*}]
set_input_delay  {*}$core -min  0.0 [get_ports {rx_smp_* rx_byte_*}]
set_output_delay {*}$core -max 16.0 [get_ports {ff_tap* fb_tap* tx_*}]
set_output_delay {*}$core -min  0.0 [get_ports {ff_tap* fb_tap* tx_*}]

# ===========================================================================
# clk_reg ports
# ===========================================================================

set reg [at_mean_arrival clk_reg]

set_input_delay  {*}$reg  -max 16.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg  -min  0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg  -max 16.0 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$reg  -min  0.0 [get_ports {reg_ack reg_err reg_rdata*}]

# ===========================================================================
# Reset ports
# ===========================================================================

# test_mode hands each reset port straight to its flops. The tester holds the
# resets still while it shifts, so they need a bound of the ports' 40% share
# but no hold relation to the shift clocks.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n rst_trn_n}]
set_false_path -hold                     -from [get_ports {rst_core_n rst_reg_n rst_trn_n}]
