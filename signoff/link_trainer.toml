# ---------------------------------------------------------------------------
# link_trainer.toml : sign-off configuration of the link trainer
# ---------------------------------------------------------------------------

include = "signoff/link_trainer.limits.toml"
design  = "design.json"
patience = 3

# The core period of the modes: the 172 MHz grade, or -D core_period=6.45
# for the specification's 155 MHz
[vars]
core_period = "5.80"

[files]
synth = "build/synth/link_trainer.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# Release 2.0 is the 172 MHz grade: clk_core at 5.80 ns in both functional
# modes, against the specification's 6.45 ns.
[[goal]]
figure = "period_clk_core_ns"
max    = 5.80

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Release 2.1 gates the clocks of idle units. Power in the factorization
# window at 5.80 ns, trainer_on, against 204.9 mW in release 2.0.1.
[[goal]]
figure = "power_mw"
max    = 180.0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "trainer_on"
sdc  = ["constraints/trainer_on.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "trainer_off"
sdc  = ["constraints/trainer_off.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan ports: the tester gets 40% of the shift clock's period at each end.
[[timing.port]]
name       = "scan_*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The functional modes hold scan_en low and no tester drives the scan ports.
# Their constraints keep the same share of the core and register clocks so
# that the scan endpoints stay timed, and every delayed port needs a budget.
[[timing.port]]
name       = "scan_*"
modes      = ["trainer_on", "trainer_off"]
input_pct  = [0, 40]
output_pct = [0, 40]

# In scan shift every functional port is timed on the 40 ns shift clocks
# with the same share.
[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_always_on.u_power_control.u_core_reset_sync.meta_q", "u_always_on.u_power_control.u_core_reset_sync.sync_q"]
reason = "outside pin: asynchronous assertion, release after two clk_core edges"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_always_on.u_register_port.u_core_reset_sync.meta_q", "u_always_on.u_register_port.u_reset_sync.meta_q", "u_always_on.u_register_port.u_reset_sync.sync_q"]
reason = "outside pin: asserts the clk_reg half at once and is released on clk_reg; the core half samples it as data on free-running clk_core for assertion and release"

[[crossing]]
scheme = "reset"
from   = ["rst_trn_n"]
to     = ["u_always_on.u_power_control.u_trainer_reset_sync_a.meta_q"]
reason = "outside pin: synchronized for assertion and release on free-running clk_core"

[[crossing]]
scheme = "reset"
from   = ["u_always_on.u_power_control.switched_reset_q", "u_always_on.u_power_control.u_isolation_sync.sync_q"]
reason = "switched reset and isolation state, synchronized into clk_reg for the register port's error rules"

[[crossing]]
scheme = "synchroniser"
from   = ["u_always_on.u_register_port.answer_q", "u_always_on.u_register_port.core_ready_q", "u_always_on.u_register_port.request_q", "u_always_on.u_register_port.status_seen_q", "u_always_on.u_register_port.status_toggle_q"]
reason = "bridge handshake toggles, one bit each"

[[crossing]]
scheme = "qualified"
from   = ["u_always_on.u_register_port.address_hold_q", "u_always_on.u_register_port.write_data_hold_q", "u_always_on.u_register_port.write_hold_q"]
reason = "request held in clk_reg from the request toggle until the answer; the core half samples it after the toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_always_on.u_register_port.read_data_hold_q", "u_always_on.u_register_port.answer_error_hold_q"]
reason = "answer held in clk_core; the port samples it after the answer toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_always_on.u_register_port.status_hold_q"]
reason = "always-on status held in clk_core; the port loads it after the status toggle's synchronizer"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by location; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# Above 10,000 cells the release bar runs the main rules alone; with the
# extra rules the deck took 105 minutes on this die.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------------

# One pass on a case whose first equalizer pivot needs the carry of bit 10
# of the pivot's error_high, made by tests/survivors/make_pivot_case.py for
# mutant 11 of the draw at 5.80 ns, which no case under tests/cases reaches;
# and one pass on it with a cycle without a sample pair just before the last
# pair of every period, for mutant 95 of the control draw (the capture's
# last_due with count == LAST_PAIR stuck at 0).
[[extra_bench]]
top = "pivot_case_tb"
files = ["tests/survivors/pivot_case_tb.sv"]
plusargs = ["+test=pivot_case", "+test=capture_gap"]
timescale = "1ns/1ps"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# A partner header clears fb_valid first (Link Trainer Specification,
# sections 2.8 and 6.4). The planted bug keeps fb_valid set over a header, so
# pwr_done rises on a partner stream that a later header has cleared; the
# bench's partner_sweep run must fail on it.
[[fault]]
patch = "tests/faults/fb_valid_over_header.patch"
fails = "bench"
