# ---------------------------------------------------------------------------
# checks.mk : project checks of the final layout
# ---------------------------------------------------------------------------

FLOW_DIR       ?= build/flow
PYTHON         ?= python3
PYTHON_EXE     ?= python3
CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 2
CHECK_JOBS     ?= 3
SIGNOFF_REPORT ?= build/signoff/link_trainer/report.json

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CHECK_LEF    = --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF)
CHECK_MODES  = --mode trainer_on=constraints/trainer_on.sdc \
               --mode trainer_off=constraints/trainer_off.sdc \
               --mode scan_shift=constraints/scan_shift.sdc

# The extraction rules hold one corner. Slow and fast take their
# resistance and capacitance this share above and below it.
RC_SPREAD = 0.10

CHECKS = check-domains check-clocks check-topmetal2 check-ir-allbusy check-em check-views check-masks

.PHONY: checks checks-selftest $(CHECKS) $(addsuffix -selftest,$(CHECKS))

checks: $(CHECKS)

checks-selftest: $(addsuffix -selftest,$(CHECKS))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views are loaded into a chip top at each corner and every port is
# compared with the slack of the sign-off run that wrote the report. Its
# inputs are timed again by the timer that sign-off runs.
VIEW_DIR       ?= build/views
VIEW_REFERENCE ?= $(dir $(SIGNOFF_REPORT))
VIEW_DESIGN    ?= design.json
VIEW_CORNERS    = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS       = $(foreach corner,$(VIEW_CORNERS), \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(subst m40C,m55C,$(corner)).lib)
VIEW_TIMER      = openroad -exit -no_splash -threads $(CHECK_THREADS)
READ_VIEWS      = $(PYTHON) scripts/read_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/final.def \
                  --reference $(VIEW_REFERENCE) --design $(VIEW_DESIGN) --pnr "$(PNR)" --timer "$(VIEW_TIMER)" \
                  --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
                  --cell-lefs $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF) --libs $(VIEW_LIBS)

check-views: views
	$(READ_VIEWS) --work $(CHECK_DIR)/views

# One fault in each kind of view, each of which must be reported
check-views-selftest: views
	$(READ_VIEWS) --work $(CHECK_DIR)/views_selftest --selftest --corners slow --modes trainer_on

# ---------------------------------------------------------------------------
# Power domains
# ---------------------------------------------------------------------------

# The switched region and core margin as the flow's settings give them
SWITCHED_REGION = $(shell echo 'source flow/settings.tcl; puts "$$core_margin $$switched_box"' | BUILD_DIR=$(FLOW_DIR) tclsh)

check-domains: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_domains.py --def $(FLOW_DIR)/final.def --switched $(SWITCHED_REGION) $(CHECK_LEF)

check-domains-selftest:
	$(PYTHON) scripts/check_domains.py --selftest tests/cases/check_domains $(CHECK_LEF)

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

PARASITICS = $(CHECK_DIR)/parasitics

$(PARASITICS)/slow.spef $(PARASITICS)/fast.spef &: $(FLOW_DIR)/final.def scripts/clock_parasitics.tcl
	@mkdir -p $(PARASITICS)
	BUILD_DIR=$(abspath $(PARASITICS)) DEF=$(abspath $(FLOW_DIR)/final.def) SPEF_DIR=$(abspath $(PARASITICS)) \
	    RC_SPREAD=$(RC_SPREAD) openroad -exit -no_splash -threads $(CHECK_THREADS) \
	    -log $(PARASITICS)/extract.log scripts/clock_parasitics.tcl > /dev/null 2>&1 \
	    || { tail -20 $(PARASITICS)/extract.log; rm -f $(PARASITICS)/*.spef; exit 1; }

check-clocks: $(PARASITICS)/slow.spef $(PARASITICS)/fast.spef
	$(PYTHON) scripts/check_clocks.py --def $(FLOW_DIR)/final.def --spef-dir $(PARASITICS) \
	    --out $(CHECK_DIR)/clocks --threads $(CHECK_THREADS) --jobs $(CHECK_JOBS) $(CHECK_MODES)

# One case drops a corner from the results, the other limits the clock-path
# slew below what the tree gives.
check-clocks-selftest: $(PARASITICS)/slow.spef $(PARASITICS)/fast.spef
	$(PYTHON) scripts/check_clocks.py --selftest tests/cases/check_clocks --def $(FLOW_DIR)/final.def \
	    --spef-dir $(PARASITICS) --out $(CHECK_DIR)/clocks_selftest --threads $(CHECK_THREADS) --jobs 2

# ---------------------------------------------------------------------------
# TopMetal2
# ---------------------------------------------------------------------------

check-topmetal2: $(FLOW_DIR)/final.def
	$(PYTHON_EXE) scripts/check_topmetal2.py --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def $(CHECK_LEF)

check-topmetal2-selftest:
	$(PYTHON_EXE) scripts/check_topmetal2.py --selftest tests/cases/check_topmetal2 \
	    --work $(CHECK_DIR)/topmetal2_selftest $(CHECK_LEF)

# ---------------------------------------------------------------------------
# Masks against the base layout
# ---------------------------------------------------------------------------

# The base is the layout whose masks below Metal1 a metal-only ECO keeps.
MASK_BASE_GDS ?= $(FLOW_DIR)/base.gds
MASK_XOR       = $(PYTHON_EXE) scripts/mask_xor.py --top link_trainer --threads 4

check-masks: $(MASK_BASE_GDS) $(FLOW_DIR)/final.def
	timeout 900 $(MASK_XOR) --base $(MASK_BASE_GDS) --new $(FLOW_DIR)/final.gds \
	    --out $(CHECK_DIR)/masks/report.txt

# The doctored copies of the final GDS are written into the work folder.
check-masks-selftest: $(FLOW_DIR)/final.def
	timeout 1800 $(MASK_XOR) --base $(FLOW_DIR)/final.gds --selftest tests/cases/mask_xor \
	    --work $(CHECK_DIR)/masks_selftest

# ---------------------------------------------------------------------------
# Static drop with every lane and bank at its busiest
# ---------------------------------------------------------------------------

ALLBUSY_DIR   = $(CHECK_DIR)/ir_allbusy
TRACE_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TRACE_SOURCES = tests/unit/cell_models.sv \
                $(TRACE_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(TRACE_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(shell sed -e 's@//.*@@' -e '/^$$/d' rtl/files.f) tb/link_trainer_tb.sv

# The core clock's period as the sign-off command gives it to the bench
CORE_PERIOD := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')

# The workload as the sign-off command runs it for power, dumped whole. It
# reads its cases from the repository root, so it runs there. The dump is
# counted and then removed (about 0.4 GB).
$(ALLBUSY_DIR)/toggles.tsv: $(TRACE_SOURCES) scripts/unit_toggles.py design.json
	@mkdir -p $(ALLBUSY_DIR)
	@printf '%s\n' $(abspath $(TRACE_SOURCES)) > $(ALLBUSY_DIR)/files.f
	timeout 600 $(call simulate,$(ALLBUSY_DIR)/files.f,link_trainer_tb,$(SIM_RTL) +test=workload +period_ns=$(CORE_PERIOD) \
	    $(call sim_dump,$(ALLBUSY_DIR)/units.vcd)) > $(ALLBUSY_DIR)/workload.log 2>&1 \
	    || { rm -f $(ALLBUSY_DIR)/units.vcd; tail -20 $(ALLBUSY_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/unit_toggles.py --vcd $(ALLBUSY_DIR)/units.vcd --log $(ALLBUSY_DIR)/workload.log \
	    --out $@.new; status=$$?; rm -f $(ALLBUSY_DIR)/units.vcd; [ $$status -eq 0 ] && mv $@.new $@

# OpenROAD's solver, not the router's: on the run 11 layout at the power
# window's own power it gave the sign-off drops to 0.001 %, where the
# router's read 0.12 points higher on VDD_TRN and 0.09 on VSS.
IR_SOLVER    = openroad -exit -no_splash -threads $(THREADS)
ALLBUSY_ARGS = --report $(SIGNOFF_REPORT) --def $(FLOW_DIR)/final.def --toggles $(ALLBUSY_DIR)/toggles.tsv \
               --solver "$(IR_SOLVER)" $(CHECK_LEF)

check-ir-allbusy check-ir-allbusy-selftest: THREADS = 4

# Reads the report of a whole sign-off run and fails until one exists
check-ir-allbusy: $(ALLBUSY_DIR)/toggles.tsv
	$(PYTHON) scripts/check_ir_allbusy.py $(ALLBUSY_ARGS) --work $(ALLBUSY_DIR)/solve

check-ir-allbusy-selftest: $(ALLBUSY_DIR)/toggles.tsv
	$(PYTHON) scripts/check_ir_allbusy.py $(ALLBUSY_ARGS) --work $(ALLBUSY_DIR)/selftest \
	    --selftest tests/cases/check_ir_allbusy

# ---------------------------------------------------------------------------
# Worst paths by mode
# ---------------------------------------------------------------------------

SIGNOFF_DIR ?= $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))

.PHONY: worst-paths check-worst-paths-selftest power-by-unit

worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_DIR)

# Power of the sign-off window by kind and by unit
power-by-unit:
	$(PYTHON) scripts/power_by_unit.py $(SIGNOFF_DIR) --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def \
	    --cells $(MODEL_FILES)

# The good case is cut from the reports of run 10, and each doctored case
# changes or removes one of its reports.
check-worst-paths-selftest:
	$(PYTHON) scripts/worst_paths.py --selftest tests/cases/worst_paths

# ---------------------------------------------------------------------------
# Current density of the supply grids
# ---------------------------------------------------------------------------

EM_DIR      = $(CHECK_DIR)/em
EM_SCAN_DIR = $(EM_DIR)/scan
EM_SOLVER   = openroad -exit -no_splash -threads 4
EM_CASE_ARGS = --def $(FLOW_DIR)/final.def --netlist $(FINAL_V) --cells $(MODEL_FILES) \
               --solver "$(EM_SOLVER)" $(CHECK_LEF)

# Random shift data through full chains at the scan clock, dumped over 256
# cycles of the final netlist. ATPG shift toggles about half the flops a
# cycle, where the scan check's patterns toggle few.
$(EM_SCAN_DIR)/stretch.vcd: $(FINAL_V) tests/signoff/scan_power_tb.sv $(CHAIN_RECORD) scripts/scan_chain_lengths.py
	@mkdir -p $(EM_SCAN_DIR)
	$(PYTHON) scripts/scan_chain_lengths.py $(CHAIN_RECORD) --out $(EM_SCAN_DIR)/lengths.hex
	$(call write_list,$(EM_SCAN_DIR)/files.f,$(MODEL_FILES) $(FINAL_V) tests/signoff/scan_power_tb.sv)
	@rm -f $@ $@.new
	cd $(EM_SCAN_DIR) && timeout 1200 $(call simulate,$(abspath $(EM_SCAN_DIR))/files.f,scan_power_tb,$(SIM_GATE) \
	    +lengths=$(abspath $(EM_SCAN_DIR))/lengths.hex +scan_dump=$(abspath $@).new) > shift.log 2>&1 \
	    || { tail -20 shift.log; rm -f $(abspath $@).new; exit 1; }
	grep -q '^SCAN STRETCH ' $(EM_SCAN_DIR)/shift.log || { tail -20 $(EM_SCAN_DIR)/shift.log; exit 1; }
	@mv $@.new $@

# Cases: the sign-off run's own window, both all-busy stretches of
# check-ir-allbusy, random scan shift, and the always-on grid after
# link-up at check-aon-power's stretch. The last two are solved here, side
# by side.
EM_CASES = --case "window=$(SIGNOFF_DIR)/ir:VDD,VDD_TRN,VSS:factorization window, trainer_on at the sign-off period" \
           --case "busy_1024=$(ALLBUSY_DIR)/solve/stretch_1024:VDD,VDD_TRN,VSS:all busy over 1024 cycles, 1.25 times" \
           --case "busy_256=$(ALLBUSY_DIR)/solve/stretch_256:VDD,VDD_TRN,VSS:all busy over 256 cycles, 1.25 times" \
           --case "scan_shift=$(EM_SCAN_DIR)/solve:VDD,VDD_TRN,VSS:random scan shift at 40 ns" \
           --case "trainer_off=$(EM_DIR)/trainer_off:VDD,VSS:after link-up, isolation on, VDD_TRN off"

check-em: $(EM_SCAN_DIR)/stretch.vcd
	@rm -rf $(EM_SCAN_DIR)/solve $(EM_DIR)/trainer_off
	$(PYTHON) scripts/em_cases.py scan $(EM_CASE_ARGS) --vcd $(EM_SCAN_DIR)/stretch.vcd --log $(EM_SCAN_DIR)/shift.log \
	    --spef $(AON_SPEF) --cell-lib $(AON_CELL_LIB) --sram-lib $(AON_SRAM_LIB) --timer "$(AON_TIMER)" \
	    --work $(EM_SCAN_DIR)/solve > $(EM_DIR)/scan.log 2>&1 & scan=$$!; \
	$(PYTHON) scripts/em_cases.py trainer_off $(EM_CASE_ARGS) --instances $(AON_DIR)/power/instances.tsv \
	    --work $(EM_DIR)/trainer_off > $(EM_DIR)/trainer_off.log 2>&1 & off=$$!; \
	wait $$scan; scan_status=$$?; wait $$off; off_status=$$?; \
	cat $(EM_DIR)/scan.log $(EM_DIR)/trainer_off.log; [ $$scan_status -eq 0 ] && [ $$off_status -eq 0 ]
	$(PYTHON) scripts/check_em.py --def $(FLOW_DIR)/final.def $(CHECK_LEF) --report $(SIGNOFF_REPORT) $(EM_CASES) \
	    > $(EM_DIR)/report.txt; status=$$?; cat $(EM_DIR)/report.txt; exit $$status

# A good case on the always-on grid at a uniform load, then a halved
# limit, doubled currents, one raised current, an unparsed line, a segment
# off the grid, a net without segments, a missing net, a doubled power and
# a missing limit
check-em-selftest:
	$(PYTHON) scripts/check_em.py --selftest --def $(FLOW_DIR)/final.def --netlist $(FINAL_V) --cells $(MODEL_FILES) \
	    --solver "$(EM_SOLVER)" --work $(EM_DIR)/selftest $(CHECK_LEF)
