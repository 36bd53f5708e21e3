# link_trainer: the specification's limits, slow corner 1.08 V 125 C with 5% OCV, hold also at fast

kind = "block"
kit  = "ihp-sg13g2"

# about 100,000 cells planned; ceiling at twice that
cells = 200000

[limits]
# 2% static drop at 1.25 times the factorization power equals 1.6% at that power, since drop scales with current
ir_drop_pct = 1.6

[power]
mode    = "trainer_on"
from_ns = "factor_start_ns"
to_ns   = "factor_end_ns"

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks: core 155 MHz, register port 50 MHz asynchronous, scan shift 25 MHz

[[timing.clock]]
name           = "clk_core"
modes          = ["trainer_on", "trainer_off"]
period_ns      = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_reg"
modes          = ["trainer_on", "trainer_off"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# north: samples and partner bytes in, feed-forward taps out

[[timing.port]]
name     = "rx_*"
modes    = ["trainer_on", "trainer_off"]
input_ns = [0.0, 2.9]

[[timing.port]]
name      = "ff_tap*"
modes     = ["trainer_on", "trainer_off"]
output_ns = [0.0, 2.6]

# south: pilot and bytes out, feedback taps out

[[timing.port]]
name      = "tx_*"
modes     = ["trainer_on", "trainer_off"]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "fb_tap*"
modes     = ["trainer_on", "trainer_off"]
output_ns = [0.0, 2.6]

# west: register port

[[timing.port]]
name      = "reg_*"
modes     = ["trainer_on", "trainer_off"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every port, every mode: neighbour's driver and load

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# training pass at most 24,000 cycles, from the workload's FIGURE train_cycles

[[goal]]
figure = "bench_train_cycles"
max    = 24000

# outline at RTL freeze: 4,435.20 x 1,126.44 um, the 4:1 die that gives 63% utilization with the cell area placed at freeze

[[goal]]
figure = "die_area_um2"
max    = 4996000
