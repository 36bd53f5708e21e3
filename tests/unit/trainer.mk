# ---------------------------------------------------------------------------
# trainer.mk : schedule trace and switched-domain bench
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/unit
RTL       := $(ROOT)/rtl
PYTHON    ?= python3
VERILATE  := verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style
MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES     ?= 14
CASE_DIR  ?= $(ROOT)/tests/cases
CASES     := nominal steep_noiseless all_zero unequal_rates random_a random_b random_c weak_signal
UNITS     := clock_gate sram_256x32 lane crossbar pivot capture pilot_generator snr_estimator sequencer \
             byte_receiver train_control trainer_registers bist_repeater memory_bist trainer
SCHEDULE  := $(BUILD)/schedule_$(LANES)
TRAINER   := $(BUILD)/trainer_$(LANES)

.PHONY: schedule trainer

# ===========================================================================
# Command trace of train_control against the model schedule
# ===========================================================================

# A capture wait of 37 cycles, then a pivot failing in the first and in the
# second factorization. The last two runs collide on purpose and must fail.
schedule:
	mkdir -p $(SCHEDULE)
	$(VERILATE) -GLANES=$(LANES) --top-module train_control_tb -Mdir $(SCHEDULE) \
	    train_control_tb.sv $(RTL)/train_control.sv > $(SCHEDULE)/build.log
	cd $(SCHEDULE) && ./Vtrain_control_tb +wait=37 > run.log
	$(PYTHON) train_control_trace.py $(SCHEDULE)/train_control.trace --lanes $(LANES) --wait 37
	cd $(SCHEDULE) && ./Vtrain_control_tb +wait=5 +fail=20 > run.log
	$(PYTHON) train_control_trace.py $(SCHEDULE)/train_control.trace --lanes $(LANES) --wait 5 --fail-factor 0
	cd $(SCHEDULE) && ./Vtrain_control_tb +wait=5 +fail=95 > run.log
	$(PYTHON) train_control_trace.py $(SCHEDULE)/train_control.trace --lanes $(LANES) --wait 5 --fail-factor 1
	cd $(SCHEDULE) && ! ./Vtrain_control_tb +vs_collide=500 > vs_collide.log 2>&1
	grep -q "two vector store commands" $(SCHEDULE)/vs_collide.log
	cd $(SCHEDULE) && ! ./Vtrain_control_tb +bank_collide=500 > bank_collide.log 2>&1
	grep -q "address bank" $(SCHEDULE)/bank_collide.log

# ===========================================================================
# Trainer on the model cases
# ===========================================================================

# Each case runs with a capture wait and the partner's stream at a different
# point of the pass, and nominal is restarted in CORRELATE, in the equalizer
# factorization, in STREAM and in its last cycle. Three more runs reset the
# trainer in a pass and start again, with holes in the sample stream.
trainer:
	mkdir -p $(TRAINER)
	$(VERILATE) -GLANES=$(LANES) +define+FUNCTIONAL --top-module trainer_tb -Mdir $(TRAINER) \
	    pdk_models.vlt cell_models.sv $(MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	    $(MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(addprefix $(RTL)/,$(addsuffix .sv,$(UNITS))) trainer_tb.sv > $(TRAINER)/build.log
	wait=0; partner=100; for name in $(CASES); do \
	    $(TRAINER)/Vtrainer_tb +case=$(CASE_DIR)/$$name +wait=$$wait +partner=$$partner || exit 1; \
	    wait=$$((wait + 83)); partner=$$(((partner + 2900) % 18000)); \
	done
	for restart in 1500 12000 19150 -1; do \
	    $(TRAINER)/Vtrainer_tb +case=$(CASE_DIR)/nominal +restart=$$restart || exit 1; \
	done
	for reset in 700 9000 19150; do \
	    $(TRAINER)/Vtrainer_tb +case=$(CASE_DIR)/nominal +reset=$$reset +partner=$$((reset - 600)) +gap=7 || exit 1; \
	done
