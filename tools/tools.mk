# ---------------------------------------------------------------------------
# tools.mk : commands of synthesis and of the place-and-route tool
# ---------------------------------------------------------------------------

# Synthesis runs from the repository root and writes build/synth.
SYNTH_TOOL  = gatesyn
SYNTHESIS   = $(SYNTH_TOOL) tools/synth.tcl

# The place-and-route tool takes OpenROAD's command line and scripts.
PNR_TOOL    = laypnr
PNR         = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)

# Equivalence of the final netlist with the RTL, scan held off.
EQUIVALENCE = python3 tools/eqcheck/run.py $(FLOW_DIR)/final.v --scan --stages $(BUILD)/synth/stages

# The metal-only change may add no diode, so the router mends antennas with
# metal bridges alone.
ECO_ROUTE_ARGS = -bridge_antennas

# Repair also buffers the nets of ports under case analysis (scan_en,
# test_mode, pwr_iso_en), which it otherwise leaves with all their loads.
REPAIR_DESIGN_ARGS = -case_ports
