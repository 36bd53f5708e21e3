# ---------------------------------------------------------------------------
# Makefile : unit benches of the lanes, pivot and memories
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/unit
RTL       := $(ROOT)/rtl
PYTHON    ?= python3
VERILATOR := verilator --binary --timing --assert -Wno-fatal
SEED      ?= 1
MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM      := +define+FUNCTIONAL pdk_models.vlt $(RTL)/sram_256x32.sv \
             $(MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all lane pivot sram crossbar crossbar_conflict memory_bist
all: lane pivot sram crossbar crossbar_conflict memory_bist

$(BUILD):
	mkdir -p $@

# ===========================================================================
# Lane
# ===========================================================================

lane: | $(BUILD)
	$(PYTHON) lane_vectors.py --seed $(SEED) --cycles 100000 --output $(BUILD)/lane.txt
	$(VERILATOR) --top-module lane_bench -Mdir $(BUILD)/lane_obj -o lane_sim \
	    cell_models.sv $(RTL)/clock_gate.sv $(RTL)/lane.sv lane_bench.sv > $(BUILD)/lane_build.log
	$(BUILD)/lane_obj/lane_sim +vectors=$(BUILD)/lane.txt

# ===========================================================================
# Pivot
# ===========================================================================

pivot: | $(BUILD)
	$(PYTHON) pivot_vectors.py --seed $(SEED) --output $(BUILD)/pivot.txt
	$(VERILATOR) --top-module pivot_bench -Mdir $(BUILD)/pivot_obj -o pivot_sim \
	    cell_models.sv $(RTL)/clock_gate.sv $(RTL)/pivot.sv pivot_bench.sv > $(BUILD)/pivot_build.log
	$(BUILD)/pivot_obj/pivot_sim +vectors=$(BUILD)/pivot.txt

# ===========================================================================
# SRAM wrapper
# ===========================================================================

sram: | $(BUILD)
	$(VERILATOR) --top-module sram_bench -Mdir $(BUILD)/sram_obj -o sram_sim \
	    $(SRAM) sram_bench.sv > $(BUILD)/sram_build.log
	$(BUILD)/sram_obj/sram_sim

# ===========================================================================
# Crossbar
# ===========================================================================

CROSSBAR_LANES := 6 12 14

crossbar: | $(BUILD)
	for lanes in $(CROSSBAR_LANES); do \
	    $(VERILATOR) -GLANES=$$lanes --top-module crossbar_bench \
	        -Mdir $(BUILD)/crossbar_$${lanes}_obj -o crossbar_sim \
	        cell_models.sv $(RTL)/clock_gate.sv $(RTL)/crossbar.sv $(SRAM) crossbar_bench.sv > $(BUILD)/crossbar_build.log || exit 1; \
	    $(BUILD)/crossbar_$${lanes}_obj/crossbar_sim || exit 1; \
	done

# Two lanes on one bank must stop the simulation at the assertion.
crossbar_conflict: crossbar
	! $(BUILD)/crossbar_12_obj/crossbar_sim +conflict > $(BUILD)/crossbar_conflict.log 2>&1
	grep -c "Assertion failed.*two lanes request bank 5" $(BUILD)/crossbar_conflict.log
	@echo "crossbar conflict assertion fired"

# ===========================================================================
# Memory BIST
# ===========================================================================

memory_bist: | $(BUILD)
	$(VERILATOR) --top-module memory_bist_bench -Mdir $(BUILD)/memory_bist_obj -o memory_bist_sim \
	    $(RTL)/memory_bist.sv $(RTL)/bist_repeater.sv $(SRAM) memory_bist_bench.sv > $(BUILD)/memory_bist_build.log
	$(BUILD)/memory_bist_obj/memory_bist_sim
