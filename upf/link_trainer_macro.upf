# ---------------------------------------------------------------------------
# link_trainer_macro.upf : power model of the hardened link trainer
# ---------------------------------------------------------------------------

upf_version 2.1

# The routed netlist is flat, so this model describes the block at its
# boundary. Every name in it is a port or a cell of the hand-off netlist.
set_design_attributes -elements {.} -attribute UPF_is_hard_macro TRUE

# ===========================================================================
# Supplies
# ===========================================================================

create_supply_port VDD     -direction in
create_supply_port VDD_TRN -direction in
create_supply_port VSS     -direction in

create_supply_net VDD
create_supply_net VDD_TRN
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_TRN -ports VDD_TRN
connect_supply_net VSS     -ports VSS

create_supply_set always_on -function {power VDD}     -function {ground VSS}
create_supply_set switched  -function {power VDD_TRN} -function {ground VSS}

# Both rails run at the same voltage, so no level shifter is needed. The
# chip's power controller switches VDD_TRN off after link-up.
add_power_state always_on \
    -state ON  {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}}}
add_power_state switched \
    -state ON  {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

create_power_domain AON -include_scope -supply {primary always_on}

# ===========================================================================
# Inputs
# ===========================================================================

# Samples, partner bytes and the switched scan chains are received by cells
# on VDD_TRN, so they are not read while VDD_TRN is off.
set_port_attributes -receiver_supply switched -ports {
    rx_smp_data rx_smp_first rx_smp_valid
    rx_byte_data rx_byte_valid
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15]
}

set_port_attributes -receiver_supply always_on -ports {
    clk_core clk_reg
    rst_core_n rst_reg_n rst_trn_n
    pwr_iso_en test_mode scan_en
    reg_req reg_we reg_addr reg_wdata
    scan_in[0] scan_in[1] scan_in[2]
}

# ===========================================================================
# Outputs
# ===========================================================================

# Every output is driven on VDD. Those that come from the switched logic
# pass a clamp first, so they stay valid while VDD_TRN is off.
set_port_attributes -driver_supply always_on -ports {
    pwr_done reg_ack reg_err reg_rdata
    ff_tap fb_tap
    tx_pilot_data tx_pilot_valid tx_byte_data tx_byte_valid
    scan_out
}

# ===========================================================================
# Clamps
# ===========================================================================

# Each signal that leaves the switched logic passes an AND gate on VDD whose
# other input is the inverse of pwr_iso_en, so it reads 0 while isolated.
# The gates are already in the netlist and nothing is to be inserted for
# them, so they are named by attributes rather than by an isolation
# strategy.
set clamps [find_objects . -pattern {u_always_on.u_clamp_*.u_cell} -object_type inst]
set_design_attributes -elements $clamps -attribute isolation_signal pwr_iso_en
set_design_attributes -elements $clamps -attribute isolation_sense  high
set_design_attributes -elements $clamps -attribute clamp_value      0
set_design_attributes -elements $clamps -attribute isolation_supply always_on
