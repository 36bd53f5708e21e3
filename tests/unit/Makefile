# ---------------------------------------------------------------------------
# Makefile : unit benches of the lanes, pivot and memories
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/unit
RTL       := $(ROOT)/rtl
PYTHON    ?= python3
VERILATOR := verilator --binary --timing --assert -Wno-fatal
SEED      ?= 1

.PHONY: all lane pivot
all: lane pivot

$(BUILD):
	mkdir -p $@

# ===========================================================================
# Lane
# ===========================================================================

lane: | $(BUILD)
	$(PYTHON) lane_vectors.py --seed $(SEED) --cycles 100000 --output $(BUILD)/lane.txt
	$(VERILATOR) --top-module lane_bench -Mdir $(BUILD)/lane_obj -o lane_sim \
	    $(RTL)/lane.sv lane_bench.sv > $(BUILD)/lane_build.log
	$(BUILD)/lane_obj/lane_sim +vectors=$(BUILD)/lane.txt

# ===========================================================================
# Pivot
# ===========================================================================

pivot: | $(BUILD)
	$(PYTHON) pivot_vectors.py --seed $(SEED) --output $(BUILD)/pivot.txt
	$(VERILATOR) --top-module pivot_bench -Mdir $(BUILD)/pivot_obj -o pivot_sim \
	    $(RTL)/pivot.sv pivot_bench.sv > $(BUILD)/pivot_build.log
	$(BUILD)/pivot_obj/pivot_sim +vectors=$(BUILD)/pivot.txt
