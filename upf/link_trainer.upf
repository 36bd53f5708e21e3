# ---------------------------------------------------------------------------
# link_trainer.upf : power domains and isolation of the link trainer
# ---------------------------------------------------------------------------

upf_version 2.1

# ===========================================================================
# Supplies
# ===========================================================================

# Both rails are at the same voltage, so no level shifter is needed. VDD_TRN
# is switched by the chip's power controller, outside the block.
create_supply_port VDD
create_supply_port VDD_TRN
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TRN
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_TRN -ports VDD_TRN
connect_supply_net VSS     -ports VSS

# ===========================================================================
# Power domains
# ===========================================================================

# The top level and u_always_on stay on VDD.
create_power_domain AON -include_scope
set_domain_supply_net AON -primary_power_net VDD -primary_ground_net VSS

# The trainer and its 21 SRAMs are switched.
create_power_domain TRN -elements {u_trainer}
set_domain_supply_net TRN -primary_power_net VDD_TRN -primary_ground_net VSS

# ===========================================================================
# Isolation
# ===========================================================================

# Every trainer output is clamped low while pwr_iso_en is high. No trainer
# output is active low, so no clamp holds a 1. The clamps are already in the
# RTL as the AND gates of u_always_on.u_clamp_pilot, u_clamp_byte,
# u_clamp_bridge, u_clamp_ff_tap, u_clamp_fb_tap, u_clamp_rate,
# u_clamp_event and u_clamp_scan, on VDD in the parent domain, so the
# strategy maps to no library cell and nothing is inserted for it.
set_isolation trainer_outputs \
    -domain           TRN \
    -applies_to       outputs \
    -clamp_value      0 \
    -isolation_signal pwr_iso_en \
    -isolation_sense  high \
    -location         parent
