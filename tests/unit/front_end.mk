# ---------------------------------------------------------------------------
# front_end.mk : unit testbenches of capture, pilot, SNR and byte units
# ---------------------------------------------------------------------------

ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/unit
BENCHES  := pilot_generator capture snr_estimator sequencer byte_receiver
VERILATE := verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: front_end $(BENCHES)
front_end: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)
	$(VERILATE) --top-module $@_tb -Mdir $(BUILD)/$@_obj cell_models.sv $(ROOT)/rtl/clock_gate.sv \
	    $@_tb.sv $(ROOT)/rtl/$@.sv > $(BUILD)/$@_build.log
	$(BUILD)/$@_obj/V$@_tb
