# Hand-off check

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_PYTHON ?= python3
HANDOFF_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# sign-off reports of each level, of which the first whose inputs are the current files counts
HANDOFF_LINK_REPORTS := $(BUILD)/signoff_link/report.json $(BUILD)/signoff/jrx_link/report.json
HANDOFF_TOP_REPORTS := $(BUILD)/signoff_top/report.json $(BUILD)/signoff/jrx_top/report.json

.PHONY: check-handoff

# The check builds nothing and reads the views that are there, so that a view that was never
# built is a miss and not a build.
check-handoff:
	@mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_PYTHON) scripts/handoff/check_handoff.py --sta "$(HANDOFF_STA)" --out $(HANDOFF_OUT) \
	  --report $(HANDOFF_OUT)/check_handoff.rpt --plan doc/plan.rst --interface doc/interface.rst \
	  --limits 'signoff/%s.limits.toml' --tech-lef $(TECH_LEF) --modes $(TOP_MODES) \
	  --corner slow slow_1p08V_125C "$(SLOW_LIBS)" \
	  --corner typ typ_1p20V_25C "$(HANDOFF_TYP_LIBS)" \
	  --corner fast fast_1p32V_m40C "$(FAST_LIBS)" \
	  --level jrx_link Partition $(ABSTRACT) $(LINK_FINAL).gds "" "$(HANDOFF_LINK_REPORTS)" \
	  --level jrx_top Top $(TOP_VIEWS_DIR) $(TOP_FINAL).gds '$(ABSTRACT)/jrx_link_%s.lib' "$(HANDOFF_TOP_REPORTS)"
