# ---------------------------------------------------------------------------
# sim.mk : commands of the simulator for the project's own benches
# ---------------------------------------------------------------------------

SIM_TOOL    = poppy

# Four threads ran the gate-level isolation bench no faster than one
# (1,423 s against 1,362 s), so one is the default.
SIM_THREADS ?= 1
SIM_SEED    ?= 1

# Four-state run of a file list: $(1) file list, $(2) top, $(3) further
# arguments such as plusargs. It exits non-zero on $error.
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2) $(3)

# Gate level runs on the kit's cell models with their timing left out, and
# the SRAM model in its functional form.
SIM_GATE    = -nospecify +define+FUNCTIONAL
SIM_RTL     = +define+FUNCTIONAL

# Include folder of generated bench text
sim_include = +incdir+$(1)

# Value change dump of the whole design: $(1) file
sim_dump = -vcd $(1)
