# Power breakdown by unit, clock branch and register bank at full load

POWER_NETLISTS ?= $(SIGNOFF_NETLISTS)
POWER_TOP_SPEF ?= $(SIGNOFF_TOP_SPEF_DIR)/typ_1p20V_25C.spef
POWER_LINK_SPEF ?= $(SIGNOFF_LINK_SPEF_DIR)/typ_1p20V_25C.spef
POWER_VCD ?= $(SIGNOFF_RUNS)/dump/workload.vcd
POWER_SDC ?= $(jrx_top_SDC)
POWER_OUT ?= $(BUILD)/power/breakdown

.PHONY: power-breakdown

# The dump is not made here: build it with the sign-off's dump rule or give another with POWER_VCD.
power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(SIGNOFF_PYTHON) scripts/power/breakdown.py --netlists $(POWER_NETLISTS) --liberty $(SIGNOFF_TYP_LIBS) \
	  --sdc $(POWER_SDC) --top-spef $(POWER_TOP_SPEF) --link-spef $(POWER_LINK_SPEF) --vcd $(POWER_VCD) \
	  --sta "$(SIGNOFF_STA)" --out $(POWER_OUT) 2>&1 | tee $(POWER_OUT)/breakdown.log
