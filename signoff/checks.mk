# ---------------------------------------------------------------------------
# checks.mk : scan, isolation and reset simulations of the netlists
# ---------------------------------------------------------------------------

include tools/sim.mk

PYTHON       ?= python3
CHECK_DIR    := build/checks
FINAL_V      ?= build/flow/final.v
FINAL_DEF    ?= build/flow/final.def
CHAIN_RECORD ?= build/flow/scan_chains.txt
CHECK_CASE   ?= tests/cases/nominal
RTL_LIST     := rtl/files.f

KIT_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS  := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS  := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
MODEL_FILES  := $(CELL_MODELS) $(SRAM_MODELS)
CHECK_RTL_FILES  = $(shell sed -e 's@//.*@@' -e 's/[#].*//' -e '/^+incdir/d' $(RTL_LIST))

# Time limits in seconds. A limit that runs out fails the check.
SCAN_LIMIT      ?= 600
RESET_X_LIMIT   ?= 600
ISOLATION_LIMIT ?= 7200

.PHONY: check-scan check-scan-selftest check-isolation check-isolation-selftest \
        check-reset-x check-reset-x-selftest

# ===========================================================================
# Helpers
# ===========================================================================

# File list of absolute paths: $(1) list, $(2) files
define write_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(abspath $(2)) > $(1)
endef

# One bench run: $(1) folder, $(2) file list, $(3) top, $(4) arguments,
# $(5) line that a pass prints, $(6) time limit. Only exit 0 together with
# the pass line passes.
define run_bench
	@mkdir -p $(1)
	@start=$$(date +%s); \
	cd $(1) && timeout $(6) $(call simulate,$(abspath $(2)),$(3),$(4)) > run.log 2>&1; status=$$?; \
	echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/run.log"; \
	if [ $$status -ne 0 ] || ! grep -q '$(5)' run.log; then tail -25 run.log; exit 1; fi
endef

# A self-test run must fail, and its log must name the fault: $(1) folder,
# $(2) file list, $(3) top, $(4) arguments, $(5) expected message, $(6) limit.
define expect_failure
	@mkdir -p $(1)
	@cd $(1) && timeout $(6) $(call simulate,$(abspath $(2)),$(3),$(4)) > run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the faulty input passed"; exit 1; fi; \
	if ! grep -q '$(5)' run.log; then echo "$(1): exit $$status without '$(5)'"; tail -10 run.log; exit 1; fi; \
	echo "$(1): failed as it must (exit $$status): $$(grep -m1 '$(5)' run.log)"
endef

# ===========================================================================
# Scan shift through every chain
# ===========================================================================

SCAN_DIR := $(CHECK_DIR)/scan

check-scan:
	$(PYTHON) scripts/scan_chain_lengths.py $(CHAIN_RECORD) --out $(SCAN_DIR)/lengths.hex
	$(call write_list,$(SCAN_DIR)/files.f,$(MODEL_FILES) $(FINAL_V) tests/signoff/scan_shift_tb.sv)
	$(call run_bench,$(SCAN_DIR),$(SCAN_DIR)/files.f,scan_shift_tb,$(SIM_GATE) +lengths=$(abspath $(SCAN_DIR))/lengths.hex,SCAN SHIFT PASS,$(SCAN_LIMIT))

# One chain recorded a flop short, then one chain cut in the netlist.
SCAN_SELF := $(CHECK_DIR)/scan_selftest

check-scan-selftest:
	@mkdir -p $(SCAN_SELF)/short $(SCAN_SELF)/cut
	awk '$$1 == 5 { last = NR } { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' \
	    $(CHAIN_RECORD) > $(SCAN_SELF)/short/chains.txt
	$(PYTHON) scripts/scan_chain_lengths.py $(SCAN_SELF)/short/chains.txt --out $(SCAN_SELF)/short/lengths.hex
	$(call write_list,$(SCAN_SELF)/short/files.f,$(MODEL_FILES) $(FINAL_V) tests/signoff/scan_shift_tb.sv)
	$(call expect_failure,$(SCAN_SELF)/short,$(SCAN_SELF)/short/files.f,scan_shift_tb,$(SIM_GATE) +lengths=$(abspath $(SCAN_SELF))/short/lengths.hex,chain 5:,$(SCAN_LIMIT))
	$(PYTHON) scripts/scan_chain_lengths.py $(CHAIN_RECORD) --out $(SCAN_SELF)/cut/lengths.hex
	$(PYTHON) scripts/break_netlist.py $(FINAL_V) --cells $(CELL_MODELS) $(SRAM_MODELS) --float SCD \
	    --instance "$$(awk '$$1 == 9 && $$2 == 100 { print $$3 }' $(CHAIN_RECORD))" --out $(SCAN_SELF)/cut/netlist.v
	$(call write_list,$(SCAN_SELF)/cut/files.f,$(MODEL_FILES) $(SCAN_SELF)/cut/netlist.v tests/signoff/scan_shift_tb.sv)
	$(call expect_failure,$(SCAN_SELF)/cut,$(SCAN_SELF)/cut/files.f,scan_shift_tb,$(SIM_GATE) +lengths=$(abspath $(SCAN_SELF))/cut/lengths.hex,chain 9:,$(SCAN_LIMIT))

# ===========================================================================
# Isolation, restore, second pass and memory test
# ===========================================================================

ISOLATION_DIR := $(CHECK_DIR)/isolation

check-isolation:
	$(PYTHON) scripts/netlist_domains.py --netlist $(FINAL_V) --def $(FINAL_DEF) \
	    --cells $(CELL_MODELS) $(SRAM_MODELS) --out $(ISOLATION_DIR)/include
	$(call write_list,$(ISOLATION_DIR)/files.f,$(MODEL_FILES) $(FINAL_V) tests/signoff/isolation_tb.sv)
	$(call run_bench,$(ISOLATION_DIR),$(ISOLATION_DIR)/files.f,isolation_tb,$(SIM_GATE) $(call sim_include,$(abspath $(ISOLATION_DIR))/include) +case=$(abspath $(CHECK_CASE)),ISOLATION PASS,$(ISOLATION_LIMIT))

# The clamp of our byte-valid output becomes a buffer, so the unknown from
# the switched domain reaches the port while isolated.
ISOLATION_SELF := $(CHECK_DIR)/isolation_selftest
UNCLAMP_NET    ?= u_trainer.u_sequencer.tx_byte_valid

check-isolation-selftest:
	@mkdir -p $(ISOLATION_SELF)
	$(PYTHON) scripts/break_netlist.py $(FINAL_V) --cells $(CELL_MODELS) $(SRAM_MODELS) \
	    --def $(FINAL_DEF) --unclamp $(UNCLAMP_NET) --out $(ISOLATION_SELF)/netlist.v
	$(PYTHON) scripts/netlist_domains.py --netlist $(ISOLATION_SELF)/netlist.v --def $(FINAL_DEF) \
	    --cells $(CELL_MODELS) $(SRAM_MODELS) --out $(ISOLATION_SELF)/include
	$(call write_list,$(ISOLATION_SELF)/files.f,$(MODEL_FILES) $(ISOLATION_SELF)/netlist.v tests/signoff/isolation_tb.sv)
	$(call expect_failure,$(ISOLATION_SELF),$(ISOLATION_SELF)/files.f,isolation_tb,$(SIM_GATE) $(call sim_include,$(abspath $(ISOLATION_SELF))/include) +case=$(abspath $(CHECK_CASE)) +isolation_only,output is unknown,$(ISOLATION_LIMIT))

# ===========================================================================
# Control outputs after reset from unknown state
# ===========================================================================

RESET_X_DIR := $(CHECK_DIR)/reset_x

check-reset-x:
	$(call write_list,$(RESET_X_DIR)/rtl/files.f,$(MODEL_FILES) $(CHECK_RTL_FILES) tests/signoff/reset_x_tb.sv)
	$(call run_bench,$(RESET_X_DIR)/rtl,$(RESET_X_DIR)/rtl/files.f,reset_x_tb,$(SIM_RTL),RESET X PASS,$(RESET_X_LIMIT))
	$(call write_list,$(RESET_X_DIR)/netlist/files.f,$(MODEL_FILES) $(FINAL_V) tests/signoff/reset_x_tb.sv)
	$(call run_bench,$(RESET_X_DIR)/netlist,$(RESET_X_DIR)/netlist/files.f,reset_x_tb,$(SIM_GATE),RESET X PASS,$(RESET_X_LIMIT))

# The register behind pwr_done loses its data input, which floats.
RESET_X_SELF := $(CHECK_DIR)/reset_x_selftest

check-reset-x-selftest:
	@mkdir -p $(RESET_X_SELF)
	$(PYTHON) scripts/break_netlist.py $(FINAL_V) --cells $(CELL_MODELS) $(SRAM_MODELS) \
	    --float D --driver-of pwr_done --out $(RESET_X_SELF)/netlist.v
	$(call write_list,$(RESET_X_SELF)/files.f,$(MODEL_FILES) $(RESET_X_SELF)/netlist.v tests/signoff/reset_x_tb.sv)
	$(call expect_failure,$(RESET_X_SELF),$(RESET_X_SELF)/files.f,reset_x_tb,$(SIM_GATE),pwr_done x,$(RESET_X_LIMIT))

# ===========================================================================
# Always-on power after link-up
# ===========================================================================

AON_DIR        := $(CHECK_DIR)/aon_power
AON_PROBE      := tests/signoff/aon_power_probe.sv
AON_SIM_LIMIT  ?= 1200
AON_PERIOD     := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')

# The power run of the locked testbench on the final netlist, with the
# probe bound into it. The testbench reads its cases from the repository
# root, so it runs there. The probe dumps the link-up stretch and ends the
# run after it.
$(AON_DIR)/stretch.vcd: $(FINAL_V) tb/link_trainer_tb.sv $(AON_PROBE) design.json
	$(call write_list,$(AON_DIR)/files.f,$(MODEL_FILES) $(FINAL_V) tb/link_trainer_tb.sv $(AON_PROBE))
	@rm -f $@ $@.new
	@start=$$(date +%s); \
	timeout $(AON_SIM_LIMIT) $(call simulate,$(abspath $(AON_DIR))/files.f,link_trainer_tb,$(SIM_GATE) \
	    +test=power +period_ns=$(AON_PERIOD) +aon_dump=$(abspath $@).new) > $(AON_DIR)/power.log 2>&1; status=$$?; \
	echo "power run: exit $$status after $$(( $$(date +%s) - start )) s, log $(AON_DIR)/power.log"; \
	if [ $$status -ne 0 ] || ! grep -q '^AON STRETCH ' $(AON_DIR)/power.log || grep -q 'BENCH FAIL' $(AON_DIR)/power.log; \
	then tail -20 $(AON_DIR)/power.log; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# Power of the always-on cells over the stretch at the typical corner, by
# OpenROAD's timer from the dump and the sign-off run's parasitics
AON_SPEF         ?= build/signoff/link_trainer/parasitics/typ_1p20V_25C.spef
AON_CELL_LIB     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
AON_SRAM_LIB     ?= $(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
AON_LEF          := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                    --lef $(KIT_MODELS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
AON_REG_PERIOD   := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_reg"))')
AON_TIMER        ?= openroad -exit -no_splash -threads 4
AON_TIMER_LIMIT  ?= 1800

# Release 2.1 target: one fifth of the 18.778 mW that this check gave on
# release 2.0.1 (run 18's layout), rounded down
AON_POWER_LIMIT_MW ?= 3.755

AON_ARGS = --vcd $(AON_DIR)/stretch.vcd --log $(AON_DIR)/power.log --netlist $(FINAL_V) --def $(FINAL_DEF) \
           --cells $(MODEL_FILES) --spef $(AON_SPEF) --cell-lib $(AON_CELL_LIB) --sram-lib $(AON_SRAM_LIB) \
           $(AON_LEF) --core-period $(AON_PERIOD) --reg-period $(AON_REG_PERIOD) \
           --limit-mw $(AON_POWER_LIMIT_MW) --timer "$(AON_TIMER)" --timeout $(AON_TIMER_LIMIT)

.PHONY: check-aon-power check-aon-power-selftest

check-aon-power: $(AON_DIR)/stretch.vcd
	$(PYTHON) scripts/check_aon_power.py $(AON_ARGS) --work $(AON_DIR)/power

# A whole run, then a cut dump, a log without the stretch, a missing dump,
# a cut or unparsed instance table, a cut timer log and a time-out
check-aon-power-selftest: $(AON_DIR)/stretch.vcd
	$(PYTHON) scripts/check_aon_power.py $(AON_ARGS) --work $(AON_DIR)/selftest --selftest
