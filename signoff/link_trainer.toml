# ---------------------------------------------------------------------------
# link_trainer.toml : sign-off configuration of the link trainer
# ---------------------------------------------------------------------------

include = "signoff/link_trainer.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/link_trainer.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "trainer_on"
sdc  = ["constraints/trainer_on.sdc"]

[[mode]]
name = "trainer_off"
sdc  = ["constraints/trainer_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan ports: the tester gets 40% of the shift clock's period at each end.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

# In scan shift every functional port is timed on the 40 ns shift clocks
# with the same share.
[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
