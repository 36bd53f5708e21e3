# ---------------------------------------------------------------------------
# Makefile : link_trainer from RTL through layout
# ---------------------------------------------------------------------------

include tools/tools.mk

# The layouts of release 2.1 were made at six threads, and a layout run
# repeats exactly only at the same count.
THREADS  ?= 6
BUILD    := build
FLOW_DIR := $(BUILD)/flow
SYNTH_V  := $(BUILD)/synth/link_trainer.v
NETLIST  ?= $(SYNTH_V)
SDC      ?= constraints/trainer_on.sdc
PYTHON   ?= python3
PICTURE  ?= openroad -exit -no_splash -threads $(THREADS)
EXTRACT  ?= openroad -exit -no_splash -threads $(THREADS)

STAGE_ENV = BUILD_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC)) \
            ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)"

STAGES := floorplan pdn place cts route eco metal_eco finish

.PHONY: all synth $(STAGES) check-floorplan check-floorplan-selftest clean-flow FORCE
.DELETE_ON_ERROR:

all: finish

# ---------------------------------------------------------------------------
# Input digests
# ---------------------------------------------------------------------------

# A stage is redone when the content of one of its inputs changes, not its
# date. Each digest file is rewritten only when the sums differ, through a
# file of the shell's own, since the project checks run make side by side.
RTL_FILES   = $(shell sed -e 's@//.*@@' -e 's/[#].*//' -e '/^+incdir/d' rtl/files.f 2>/dev/null)
SYNTH_IN    = tools/synth.tcl rtl/files.f $(RTL_FILES) $(wildcard constraints/*.sdc)
FLOOR_IN    = flow/settings.tcl flow/floorplan.tcl $(NETLIST)
PDN_IN      = flow/settings.tcl flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
PLACE_IN    = flow/settings.tcl flow/place.tcl tools/tools.mk flow/scan_stitch.tcl flow/spares.tcl flow/picture.tcl \
              $(FLOW_DIR)/pdn.odb $(SDC) $(wildcard constraints/common.sdc)
CTS_IN      = flow/settings.tcl flow/cts.tcl tools/tools.mk $(FLOW_DIR)/place.odb $(SDC)
ROUTE_IN    = flow/settings.tcl flow/route.tcl tools/tools.mk $(FLOW_DIR)/cts.odb $(SDC)
ECO_IN      = flow/settings.tcl flow/eco.tcl tools/tools.mk flow/parasitics.tcl $(FLOW_DIR)/route.odb $(SDC)
METAL_IN    = flow/settings.tcl flow/metal_eco.tcl flow/parasitics.tcl tools/tools.mk $(FLOW_DIR)/eco.odb $(SDC)
FINISH_IN   = flow/settings.tcl flow/finish.tcl flow/parasitics.tcl flow/merge_gds.py \
              flow/picture.tcl $(FLOW_DIR)/metal_eco.odb

$(BUILD)/synth/inputs.digest: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTHESIS) $(SYNTH_TOOL) LANES=$(LANES)"; sha256sum $(SYNTH_IN); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(FLOW_DIR)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR_VERSION) $(NETLIST) $(SDC)"; sha256sum $(INPUTS_$*); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

INPUTS_floorplan = $(FLOOR_IN)
INPUTS_pdn       = $(PDN_IN)
INPUTS_place     = $(PLACE_IN)
INPUTS_cts       = $(CTS_IN)
INPUTS_route     = $(ROUTE_IN)
INPUTS_eco       = $(ECO_IN)
INPUTS_metal_eco = $(METAL_IN)
INPUTS_finish    = $(FINISH_IN)

$(FLOW_DIR)/floorplan.digest: $(NETLIST)
$(FLOW_DIR)/pdn.digest:       $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.digest:     $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/cts.digest:       $(FLOW_DIR)/place.odb
$(FLOW_DIR)/route.digest:     $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/eco.digest:       $(FLOW_DIR)/route.odb
$(FLOW_DIR)/metal_eco.digest: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/finish.digest:    $(FLOW_DIR)/metal_eco.odb

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_V)

$(SYNTH_V): $(BUILD)/synth/inputs.digest
	@mkdir -p $(@D)
	$(SYNTHESIS) 2> $(BUILD)/synth/link_trainer.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage starts from the checkpoint of the one before it and leaves its
# own .odb, .def and netlist under build/flow.
define run_stage
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	$(STAGE_ENV) $(PNR) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(FLOW_DIR)/$(1).log"
endef

floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
cts:       $(FLOW_DIR)/cts.odb
route:     $(FLOW_DIR)/route.odb
eco:       $(FLOW_DIR)/eco.odb
metal_eco: $(FLOW_DIR)/metal_eco.odb
finish:    $(FLOW_DIR)/final.def $(FLOW_DIR)/final_spares.png $(FLOW_DIR)/final_eco.png

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.digest
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.digest
	$(call run_stage,pdn)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.digest
	$(call run_stage,place)
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen STAGE=place $(PICTURE) -log $(FLOW_DIR)/place_picture.log \
	    flow/picture.tcl > /dev/null 2>&1

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.digest
	$(call run_stage,cts)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.digest
	$(call run_stage,route)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.digest
	$(call run_stage,eco)

# Release 1.1's layout is the eco stage's result. Release 1.2 changes it in
# metal alone, with the spare cells, and keeps its GDS for the mask
# comparison.
$(FLOW_DIR)/metal_eco.odb: $(FLOW_DIR)/metal_eco.digest
	$(call run_stage,metal_eco)

$(FLOW_DIR)/base.gds: $(FLOW_DIR)/eco.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(FLOW_DIR)/eco.def $@

$(FLOW_DIR)/final.def: $(FLOW_DIR)/finish.digest
	$(call run_stage,finish)
	$(PYTHON_EXE) flow/merge_gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen STAGE=final $(PICTURE) -log $(FLOW_DIR)/final_picture.log \
	    flow/picture.tcl > /dev/null 2>&1

$(FLOW_DIR)/final_spares.png: $(FLOW_DIR)/final.def flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py --def $(FLOW_DIR)/final.def --lef $(CELL_LEFS) --out $@

$(FLOW_DIR)/final_eco.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/eco.odb flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --base $(FLOW_DIR)/eco.def --def $(FLOW_DIR)/final.def \
	    --lef $(CELL_LEFS) --out $@

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --def $(FLOW_DIR)/place.def --chains $(FLOW_DIR)/scan_chains.txt

# The check must reject the doctored placements: every rule that a case
# breaks has to be named in the report. The spare reach case also names the
# cells that must and must not be reported.
check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/check_floorplan
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/check_floorplan/spare_reach

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEW_DIR  := $(BUILD)/views
CORNERS   := slow typ fast
MODES     := trainer_on trainer_off scan_shift
VIEW      := $(VIEW_DIR)/link_trainer
VIEW_ENV   = $(STAGE_ENV) VIEW_DIR=$(abspath $(VIEW_DIR))
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: views
views: $(foreach corner,$(CORNERS),$(VIEW).$(corner).lib $(VIEW).$(corner).spef) \
       $(foreach mode,$(MODES),$(VIEW).$(mode).sdc) \
       $(VIEW).lef $(VIEW).v $(VIEW).pg.v $(VIEW).gds $(VIEW).upf \
       $(VIEW_DIR)/antenna.txt $(VIEW_DIR)/pin_order.txt $(VIEW_DIR)/spare_groups.txt

# Parasitics: one extraction at nominal by OpenROAD, with the capacitance
# scaled to sign-off's maximum and minimum RC
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ  = 1
SPEF_SCALE_fast = 0.88

$(VIEW).nominal.spef: $(FLOW_DIR)/final.def flow/extract_views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) $(EXTRACT) -log $(VIEW_DIR)/extract.log flow/extract_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEW_DIR)/extract.log; exit 1; }

$(VIEW).%.spef: $(VIEW).nominal.spef
	sed -e '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@

# Timing model of each corner; the slow session also writes the abstract
# and both netlists.
$(VIEW).%.model.lib: $(VIEW).%.spef flow/views.tcl
	$(VIEW_ENV) CORNER=$* $(PNR) -log $(VIEW_DIR)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW).lef $(VIEW).v $(VIEW).pg.v: $(VIEW).slow.model.lib ;

.SECONDARY: $(foreach corner,$(CORNERS),$(VIEW).$(corner).model.lib)

$(VIEW).%.sdc: $(foreach corner,$(CORNERS),$(VIEW).$(corner).spef) flow/views.tcl constraints/%.sdc constraints/common.sdc
	$(VIEW_ENV) MODE=$* $(PNR) -log $(VIEW_DIR)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

# Supplies of the ports, traced through the routed netlist, and the
# antenna areas of each pin
$(VIEW_DIR)/port_domains.txt $(VIEW_DIR)/antenna.txt &: $(VIEW).pg.v $(VIEW).lef scripts/hand_off_views.py
	$(PYTHON) scripts/hand_off_views.py domains --netlist $(VIEW).pg.v --def $(FLOW_DIR)/final.def \
	    --lef $(CELL_LEFS) --abstract $(VIEW).lef \
	    --out $(VIEW_DIR)/port_domains.txt --antenna $(VIEW_DIR)/antenna.txt

$(VIEW).%.lib: $(VIEW).%.model.lib $(VIEW_DIR)/port_domains.txt scripts/hand_off_views.py
	$(PYTHON) scripts/hand_off_views.py liberty --model $< --domains $(VIEW_DIR)/port_domains.txt --out $@

$(VIEW).gds: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.gds $@

$(VIEW_DIR)/pin_order.txt: $(FLOW_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(FLOW_DIR)/final.def > $@

$(VIEW_DIR)/spare_groups.txt: $(FLOW_DIR)/final.def scripts/spare_groups.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_groups.py $(FLOW_DIR)/final.def > $@

$(VIEW).upf: upf/link_trainer_macro.upf
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Project checks, CI and sign-off
# ---------------------------------------------------------------------------

-include signoff/checks.mk
-include layout/checks.mk

.PHONY: ci signoff model-test
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

ci:
	bash scripts/ci.sh

# The whole sign-off from a clean tree: every stage, the hand-off views,
# the sign-off command and the project's own checks.
SIGNOFF_OUT  ?= build/signoff/link_trainer
SIGNOFF_ARGS ?=
signoff: finish views
	signoff run signoff/link_trainer.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT) > $(BUILD)/signoff/worst_paths.txt && cat $(BUILD)/signoff/worst_paths.txt
	bash scripts/signoff_checks.sh

.PHONY: equivalence
equivalence: $(FLOW_DIR)/final.def
	$(EQUIVALENCE)
