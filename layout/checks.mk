# ---------------------------------------------------------------------------
# checks.mk : project checks of the final layout
# ---------------------------------------------------------------------------

FLOW_DIR       ?= build/flow
PYTHON         ?= python3

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CHECK_LEF    = --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF)

CHECKS = check-domains

.PHONY: checks checks-selftest $(CHECKS) $(addsuffix -selftest,$(CHECKS))

checks: $(CHECKS)

checks-selftest: $(addsuffix -selftest,$(CHECKS))

# ---------------------------------------------------------------------------
# Power domains
# ---------------------------------------------------------------------------

check-domains: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_domains.py --def $(FLOW_DIR)/final.def $(CHECK_LEF)

check-domains-selftest:
	$(PYTHON) scripts/check_domains.py --selftest tests/cases/check_domains $(CHECK_LEF)
