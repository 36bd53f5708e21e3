# ---------------------------------------------------------------------------
# tight_slew.sdc : trainer_on with a clock-path slew limit the tree misses
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../../constraints/trainer_on.sdc]

# Far below the slew of the clk_core trunk at either corner
set_max_transition -clock_path 0.05 [get_clocks clk_core]
