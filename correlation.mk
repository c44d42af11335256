# Setup slack of the flow against sign-off

CORRELATION_OUT := $(BUILD)/correlation
CORRELATION_COUNT := 20
CORRELATION_LIBS_jrx_link := $(SLOW_LIBS)
CORRELATION_LIBS_jrx_top := $(SLOW_LIBS) $(ABSTRACT)/jrx_link_slow.lib
# the sign-off run whose extraction is compared, by default the whole sign-off of each level
CORRELATION_SIGNOFF_jrx_link ?= $(BUILD)/signoff/jrx_link
CORRELATION_SIGNOFF_jrx_top ?= $(BUILD)/signoff/jrx_top

.PHONY: correlation

# Time each level's routed database at the slow corner, once on the wires that its routed repair
# extracted and once on the sign-off extraction of the last sign-off run, and compare the worst
# endpoints.
define correlation_rules
$(CORRELATION_OUT)/$(1)_%.tsv: $(BUILD)/$(1)/final.odb scripts/correlation/endpoints.tcl $$($(1)_SDC)
	@mkdir -p $$(@D)
	THREADS=$(THREADS) CORR_DB=$(BUILD)/$(1)/final.odb CORR_CORNERS=slow CORR_MODES=func CORR_SDC=$$($(1)_SDC) \
	  CORR_LIBS_slow="$$(CORRELATION_LIBS_$(1))" CORR_OUT=$$@ \
	  CORR_SPEF_slow=$$(if $$(filter flow,$$*),$(BUILD)/$(1)/eco_slow.spef,$$(CORRELATION_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef) \
	  $$(PNR_RUN) scripts/correlation/endpoints.tcl 2>&1 | tee $$(@:.tsv=.log)
endef
$(foreach level,jrx_link jrx_top,$(eval $(call correlation_rules,$(level))))

correlation: $(foreach level,jrx_link jrx_top,$(CORRELATION_OUT)/$(level)_flow.tsv $(CORRELATION_OUT)/$(level)_signoff.tsv) \
    scripts/correlation/table.py
	for level in jrx_link jrx_top; do \
	  echo "correlation: $$level, slow corner, func"; \
	  python3 scripts/correlation/table.py --count $(CORRELATION_COUNT) --signoff $(CORRELATION_OUT)/$${level}_signoff.tsv \
	    --flow flow $(CORRELATION_OUT)/$${level}_flow.tsv || exit 1; \
	done 2>&1 | tee $(CORRELATION_OUT)/correlation.rpt
