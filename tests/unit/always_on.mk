# ---------------------------------------------------------------------------
# always_on.mk : register port, bridge and power control testbench
# ---------------------------------------------------------------------------
# Run from tests/unit: make -f always_on.mk

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/unit/always_on
SOURCES := synchronizer clock_gate isolation_clamp register_port tap_store power_control always_on
SEEDS   := 1 2 3 4 5 6 7 8

always_on:
	mkdir -p $(BUILD)
	verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module always_on_tb -Mdir $(BUILD) always_on_tb.sv cell_models.sv \
	    $(addprefix $(ROOT)/rtl/,$(addsuffix .sv,$(SOURCES))) > $(BUILD)/build.log
	for seed in $(SEEDS); do $(BUILD)/Valways_on_tb +seed=$$seed > $(BUILD)/seed_$$seed.log || { tail -20 $(BUILD)/seed_$$seed.log; exit 1; }; grep -h PASS $(BUILD)/seed_$$seed.log; done

.PHONY: always_on
