# ---------------------------------------------------------------------------
# trainer_on.sdc : functional timing with the trainer powered
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# 172 MHz grade of the link trainer. CORE_PERIOD = 6.45 times the layout at
# the specification's 155 MHz.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 5.80}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period 20.00 [get_ports clk_reg]

# ===========================================================================
# Mode
# ===========================================================================

# Isolation released, so the switched domain drives its outputs
set_case_analysis 0 [get_ports pwr_iso_en]
# Scan flops take functional data
set_case_analysis 0 [get_ports scan_en]
# Clock gates and resets work as in the application
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ===========================================================================
# clk_core ports
# ===========================================================================

set core [at_mean_arrival clk_core]

# north: samples and partner bytes in, feed-forward taps out
set_input_delay  {*}$core -max 2.9 [get_ports {rx_smp_* rx_byte_*}]
set_input_delay  {*}$core -min 0.0 [get_ports {rx_smp_* rx_byte_*}]
set_output_delay {*}$core -max 2.6 [get_ports ff_tap*]
set_output_delay {*}$core -min 0.0 [get_ports ff_tap*]

# south: pilot and bytes out, feedback taps out
set_output_delay {*}$core -max 2.9 [get_ports tx_*]
set_output_delay {*}$core -min 0.0 [get_ports tx_*]
set_output_delay {*}$core -max 2.6 [get_ports fb_tap*]
set_output_delay {*}$core -min 0.0 [get_ports fb_tap*]

# ===========================================================================
# clk_reg ports
# ===========================================================================

set reg [at_mean_arrival clk_reg]

set_input_delay  {*}$reg  -max 8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg  -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg  -max 8.0 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$reg  -min 0.0 [get_ports {reg_ack reg_err reg_rdata*}]
