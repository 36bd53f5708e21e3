# ---------------------------------------------------------------------------
# Makefile : unit testbenches of the front-end units
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/unit
BENCHES := pilot_generator capture snr_estimator sequencer byte_receiver
VERILATE = verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style

all: $(BENCHES)

$(BENCHES):
	$(VERILATE) --top-module $@_tb -Mdir $(BUILD)/$@ $@_tb.sv $(ROOT)/rtl/$@.sv > $(BUILD)/$@.build.log
	$(BUILD)/$@/V$@_tb

.PHONY: all $(BENCHES)
