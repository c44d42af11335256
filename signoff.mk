# Sign-off scripts: the checks that the sign-off command leaves to the project

include tools/signoff_scripts.mk

SIGNOFF_OUT := $(BUILD)/signoff_scripts
SIGNOFF_SIM := $(SIGNOFF_OUT)/sim
SIGNOFF_PYTHON ?= python3
SIGNOFF_MAKEFILE ?= Makefile

# Both levels come from the flow. The targets build both GDS files, the hand-off views, and
# release 1.3's layouts, whose ports, pins, pin order and outline the frozen check compares.
SIGNOFF_BUILD_TARGETS ?= gds-link gds-top handoff release-1.3
SIGNOFF_FINAL_STAGE ?= final
SIGNOFF_LINK_STAGE ?= flow $(SIGNOFF_FINAL_STAGE)
SIGNOFF_TOP_STAGE ?= flow $(SIGNOFF_FINAL_STAGE)
SIGNOFF_LINK_NETLIST ?= $(BUILD)/jrx_link/$(SIGNOFF_FINAL_STAGE).v
SIGNOFF_TOP_NETLIST ?= $(BUILD)/jrx_top/$(SIGNOFF_FINAL_STAGE).v
SIGNOFF_LINK_DB ?= $(BUILD)/jrx_link/$(SIGNOFF_FINAL_STAGE).odb
SIGNOFF_TOP_DB ?= $(BUILD)/jrx_top/$(SIGNOFF_FINAL_STAGE).odb
SIGNOFF_LINK_VIEWS ?= $(ABSTRACT)/jrx_link_%s.lib
SIGNOFF_NETLISTS := $(SIGNOFF_LINK_NETLIST) $(SIGNOFF_TOP_NETLIST)
SIGNOFF_STAGES := jrx_link $(SIGNOFF_LINK_STAGE), jrx_top $(SIGNOFF_TOP_STAGE)

# sign-off configurations, and the parasitics of each level by corner from their runs below
SIGNOFF_CONFIGS ?= signoff/jrx_link.toml:jrx_link signoff/jrx_top.toml:jrx_top
SIGNOFF_LINK_SPEF_DIR ?= $(BUILD)/signoff/jrx_link/parasitics
SIGNOFF_TOP_SPEF_DIR ?= $(BUILD)/signoff/jrx_top/parasitics
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# kit views
SIGNOFF_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
export SIGNOFF_CELL_MODELS := $(SIGNOFF_CELL_DIR)/sg13g2_udp.v $(SIGNOFF_CELL_DIR)/sg13g2_stdcell.v
export SIGNOFF_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/$(SRAM).v
export SIGNOFF_GATESIM
SIGNOFF_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SIGNOFF_BENCH := tb/jrx_tb_pkg.sv tb/jrx_tx_model.sv tb/jrx_tb.sv
SIGNOFF_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF_RUN ?= signoff run -j $(THREADS)

SIGNOFF_CHECKS := latency scan_shift reset_x power power_glitch mbist physical flat_timing clock_slew spares \
  port_buffers reset_domains

.PHONY: signoff signoff-scripts signoff-power_glitch $(foreach check,$(SIGNOFF_CHECKS),signoff-$(check))

# gate-level bench runs of the whole top with the windows they print
SIGNOFF_RUNS := $(SIGNOFF_OUT)/bench

$(SIGNOFF_RUNS)/%.window: $(SIGNOFF_NETLISTS) $(SIGNOFF_BENCH) scripts/signoff/workload.py \
    scripts/signoff/workload_tb.sv scripts/signoff/gatesim.py
	$(SIGNOFF_PYTHON) scripts/signoff/workload.py --test $* --netlists $(SIGNOFF_NETLISTS) \
	  --bench $(SIGNOFF_BENCH) --out $(SIGNOFF_RUNS)

# the same runs again with the activity of every net over the window
$(SIGNOFF_RUNS)/dump/%.vcd: $(SIGNOFF_NETLISTS) $(SIGNOFF_BENCH) scripts/signoff/workload.py \
    scripts/signoff/workload_tb.sv scripts/signoff/gatesim.py
	$(SIGNOFF_PYTHON) scripts/signoff/workload.py --test $* --dump --netlists $(SIGNOFF_NETLISTS) \
	  --bench $(SIGNOFF_BENCH) --out $(SIGNOFF_RUNS)/dump

# lane and release latencies
signoff-latency: $(SIGNOFF_RUNS)/workload.window
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/latency.py --top-netlist $(SIGNOFF_TOP_NETLIST) \
	  --link-netlist $(SIGNOFF_LINK_NETLIST) --liberty $(SIGNOFF_TYP_LIBS) --workload-log $(SIGNOFF_RUNS)/workload.log \
	  --stages "$(SIGNOFF_STAGES)" --report $(SIGNOFF_OUT)/latency.rpt

# scan shift through every chain
signoff-scan_shift:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/scan_shift.py --top-netlist $(SIGNOFF_TOP_NETLIST) \
	  --link-netlist $(SIGNOFF_LINK_NETLIST) --liberty $(SIGNOFF_TYP_LIBS) --out $(SIGNOFF_SIM) \
	  --stages "$(SIGNOFF_STAGES)" --report $(SIGNOFF_OUT)/scan_shift.rpt

# control outputs after the minimum resets
signoff-reset_x:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/reset_x.py --top-netlist $(SIGNOFF_TOP_NETLIST) \
	  --link-netlist $(SIGNOFF_LINK_NETLIST) --out $(SIGNOFF_SIM) \
	  --stages "$(SIGNOFF_STAGES)" --report $(SIGNOFF_OUT)/reset_x.rpt

# full-load, idle and one-link power at the typical corner
signoff-power: $(foreach case,workload idle one_link,$(SIGNOFF_RUNS)/dump/$(case).vcd)
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/power.py --netlists $(SIGNOFF_NETLISTS) --liberty $(SIGNOFF_TYP_LIBS) \
	  --sdc $(jrx_top_SDC) --sim $(SIGNOFF_RUNS)/dump --sta "$(SIGNOFF_STA)" \
	  --top-spef "$(wildcard $(SIGNOFF_TOP_SPEF_DIR)/typ_1p20V_25C.spef)" \
	  --link-spef "$(wildcard $(SIGNOFF_LINK_SPEF_DIR)/typ_1p20V_25C.spef)" \
	  --out $(SIGNOFF_OUT)/power --stages "$(SIGNOFF_STAGES)" --final-stage $(SIGNOFF_FINAL_STAGE) \
	  --report $(SIGNOFF_OUT)/power.rpt

# typical delays of the flat top on its sign-off parasitics
SIGNOFF_TYP_SPEFS := $(wildcard $(SIGNOFF_TOP_SPEF_DIR)/typ_1p20V_25C.spef) \
  $(wildcard $(SIGNOFF_LINK_SPEF_DIR)/typ_1p20V_25C.spef)
SIGNOFF_SDF := $(SIGNOFF_OUT)/sdf/jrx_top_typ.sdf

$(SIGNOFF_SDF): $(SIGNOFF_NETLISTS) $(SIGNOFF_TYP_SPEFS) $(jrx_top_SDC) scripts/signoff/sdf.py scripts/signoff/sdf.tcl
	$(SIGNOFF_PYTHON) scripts/signoff/sdf.py --netlists $(SIGNOFF_NETLISTS) --liberty $(SIGNOFF_TYP_LIBS) \
	  --sdc $(jrx_top_SDC) --sta "$(SIGNOFF_STA)" \
	  --top-spef "$(wildcard $(SIGNOFF_TOP_SPEF_DIR)/typ_1p20V_25C.spef)" \
	  --link-spef "$(wildcard $(SIGNOFF_LINK_SPEF_DIR)/typ_1p20V_25C.spef)" --out $@

# the full-load run again with those delays, so that glitches reach the dump
$(SIGNOFF_RUNS)/glitch/workload.vcd: $(SIGNOFF_SDF) $(SIGNOFF_NETLISTS) $(SIGNOFF_BENCH) scripts/signoff/workload.py \
    scripts/signoff/workload_tb.sv scripts/signoff/gatesim.py
	$(SIGNOFF_PYTHON) scripts/signoff/workload.py --test workload --dump --sdf $(SIGNOFF_SDF) \
	  --netlists $(SIGNOFF_NETLISTS) --bench $(SIGNOFF_BENCH) --out $(SIGNOFF_RUNS)/glitch

# the power figures again, with full load also from the delayed run
signoff-power_glitch: $(foreach case,workload idle one_link,$(SIGNOFF_RUNS)/dump/$(case).vcd) \
    $(SIGNOFF_RUNS)/glitch/workload.vcd
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/power.py --netlists $(SIGNOFF_NETLISTS) --liberty $(SIGNOFF_TYP_LIBS) \
	  --sdc $(jrx_top_SDC) --sim $(SIGNOFF_RUNS)/dump --glitch-sim $(SIGNOFF_RUNS)/glitch --sta "$(SIGNOFF_STA)" \
	  --top-spef "$(wildcard $(SIGNOFF_TOP_SPEF_DIR)/typ_1p20V_25C.spef)" \
	  --link-spef "$(wildcard $(SIGNOFF_LINK_SPEF_DIR)/typ_1p20V_25C.spef)" \
	  --out $(SIGNOFF_OUT)/power_glitch --stages "$(SIGNOFF_STAGES)" --final-stage $(SIGNOFF_FINAL_STAGE) \
	  --report $(SIGNOFF_OUT)/power_glitch.rpt

# memory BIST of all 20 macros
signoff-mbist:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/mbist.py --top-netlist $(SIGNOFF_TOP_NETLIST) \
	  --link-netlist $(SIGNOFF_LINK_NETLIST) --out $(SIGNOFF_SIM) \
	  --stages "$(SIGNOFF_STAGES)" --report $(SIGNOFF_OUT)/mbist.rpt

# utilization, clock skew and insertion delay of each level from its database, with the budget
# of each clock's register arrival spread at the slow corner from the plan's section Clocks and
# modes
CLOCK_SPREAD_BUDGETS := jrx_link:link_clk:0.25 jrx_link:ring_clk:0.25 \
  jrx_top:link_clk:0.25 jrx_top:emu_clk:0.25 jrx_top:ring_clk:0.25

signoff-physical:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/physical.py --run "$(SIGNOFF_DB_RUN)" \
	  --level jrx_link $(SIGNOFF_LINK_DB) $(jrx_link_SDC) $(SIGNOFF_LINK_SPEF_DIR) "" \
	  --level jrx_top $(SIGNOFF_TOP_DB) $(jrx_top_SDC) $(SIGNOFF_TOP_SPEF_DIR) \
	    "$(SIGNOFF_LINK_VIEWS)" \
	  --corner slow_1p08V_125C slow "$(SLOW_LIBS)" --corner typ_1p20V_25C typ "$(SIGNOFF_TYP_LIBS)" \
	  --corner fast_1p32V_m40C fast "$(FAST_LIBS)" \
	  $(foreach budget,$(CLOCK_SPREAD_BUDGETS),--spread $(subst :, ,$(budget))) \
	  --out $(SIGNOFF_OUT)/physical --stages "$(SIGNOFF_STAGES)" --report $(SIGNOFF_OUT)/physical.rpt

# flat timing of the top and its partitions in every mode at the slow and fast corners
signoff-flat_timing:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/flat_timing.py --run "$(SIGNOFF_DB_RUN)" \
	  --top-netlist $(SIGNOFF_TOP_NETLIST) --link-netlist $(SIGNOFF_LINK_NETLIST) --sdc $(jrx_top_SDC) \
	  --top-spef-dir $(SIGNOFF_TOP_SPEF_DIR) --link-spef-dir $(SIGNOFF_LINK_SPEF_DIR) \
	  --corner slow_1p08V_125C "$(SLOW_LIBS)" --corner fast_1p32V_m40C "$(FAST_LIBS)" \
	  --out $(SIGNOFF_OUT)/flat_timing --stages "$(SIGNOFF_STAGES)" --report $(SIGNOFF_OUT)/flat_timing.rpt

# clock-pin slew, where the constraints limit it
signoff-clock_slew:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_PYTHON) scripts/signoff/clock_slew.py --sdc $(jrx_link_SDC) $(jrx_top_SDC) \
	  --report $(SIGNOFF_OUT)/clock_slew.rpt

# spare cell groups, their ties and their reach on each level's final layout, with the bound of
# the plan's section Spare cells, and the integration guide's table of their places
SPARE_BOUND_LINK := 250
SPARE_BOUND_TOP := 400
SPARE_GROUPS_LINK := 22
SPARE_GROUPS_TOP := 36
SIGNOFF_LINK_DEF ?= $(BUILD)/jrx_link/$(SIGNOFF_FINAL_STAGE).def
SIGNOFF_TOP_DEF ?= $(BUILD)/jrx_top/$(SIGNOFF_FINAL_STAGE).def
SPARE_CHECK = $(SIGNOFF_PYTHON) scripts/signoff/spares.py --group flow/common/spare_group.txt \
  --lef $(CELL_LEFS) $(PARTITION_LEF) --tie-cell sg13g2_tielo --most-loads 8 \
  --level jrx_link $(SIGNOFF_LINK_DEF) $(SIGNOFF_LINK_NETLIST) $(SPARE_GROUPS_LINK) $(SPARE_BOUND_LINK) \
  --level jrx_top $(SIGNOFF_TOP_DEF) $(SIGNOFF_TOP_NETLIST) $(SPARE_GROUPS_TOP) $(SPARE_BOUND_TOP)

signoff-spares:
	@mkdir -p $(SIGNOFF_OUT)
	$(SPARE_CHECK) --report $(SIGNOFF_OUT)/spares.rpt

# the distance from each port's pin to its buffer on both final layouts, with the limit of the
# plan's section Port buffers
PORT_BUFFER_DISTANCE := 16.0
PORT_BUFFER_CLOCKS := link_clk emu_clk ring_clk

signoff-port_buffers:
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(SIGNOFF_PYTHON) scripts/port_buffers.py --level jrx_link $(SIGNOFF_LINK_DEF) --level jrx_top $(SIGNOFF_TOP_DEF) \
	  --lef $(CELL_LEFS) $(PARTITION_LEF) --limit $(PORT_BUFFER_DISTANCE) --clock-ports $(PORT_BUFFER_CLOCKS) \
	  > $(SIGNOFF_OUT)/port_buffers.rpt || status=1; \
	cat $(SIGNOFF_OUT)/port_buffers.rpt; \
	exit $$status

# reset domain crossings of the synthesized top in the functional mode
RESET_DOMAIN_NETLIST ?= $(jrx_top_NETLIST)
RESET_DOMAIN_LIBS := $(SLOW_LIBS) $(ABSTRACT)/jrx_link_slow.lib
RESET_DOMAIN_PORTS := link_rst_n emu_rst_n ring_rst_n
RESET_DOMAIN_CONSTANTS := test_mode=0 scan_en=0 mbist_mode=0

.PHONY: check-reset-domains
check-reset-domains: $(RESET_DOMAIN_NETLIST)
	$(MAKE) -f $(SIGNOFF_MAKEFILE) signoff-reset_domains

signoff-reset_domains:
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(SIGNOFF_PYTHON) scripts/reset_domains.py --netlist $(RESET_DOMAIN_NETLIST) --liberty $(RESET_DOMAIN_LIBS) \
	  --reset-ports $(RESET_DOMAIN_PORTS) --constant $(RESET_DOMAIN_CONSTANTS) \
	  --list $(SIGNOFF_OUT)/reset_domains_paths.rpt > $(SIGNOFF_OUT)/reset_domains.rpt || status=1; \
	cat $(SIGNOFF_OUT)/reset_domains.rpt; \
	exit $$status

# the integration guide's table, from the same layouts
.PHONY: spare-table
spare-table:
	@mkdir -p $(SIGNOFF_OUT)
	$(SPARE_CHECK) --report $(SIGNOFF_OUT)/spares_table.rpt --table doc/integration.rst

signoff-scripts: $(foreach check,$(SIGNOFF_CHECKS),signoff-$(check))

# Build every level, run the sign-off command on each, then every script, and fail at the end
# if any of them failed. The scripts run in a make of their own, so that they read the netlists
# that the build has just written.
signoff:
	rm -rf $(SIGNOFF_OUT)
	mkdir -p $(SIGNOFF_OUT)
	$(if $(strip $(SIGNOFF_BUILD_TARGETS)),$(MAKE) -f $(SIGNOFF_MAKEFILE) $(SIGNOFF_BUILD_TARGETS))
	status=0; \
	python3 flow/jrx_top/check_taps.py $(TOP)/pdn.taps signoff/jrx_top.toml || status=1; \
	for entry in $(SIGNOFF_CONFIGS); do \
	  config=$${entry%%:*}; out=$${entry##*:}; \
	  $(SIGNOFF_RUN) $$config --out $(BUILD)/signoff/$$out 2>&1 | tee $(SIGNOFF_OUT)/signoff_$$out.log || status=1; \
	done; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) -k signoff-scripts || status=1; \
	$(SIGNOFF_PYTHON) scripts/signoff/summary.py --out $(SIGNOFF_OUT) --checks $(SIGNOFF_CHECKS) \
	  --levels $(foreach entry,$(SIGNOFF_CONFIGS),$(lastword $(subst :, ,$(entry)))) || status=1; \
	exit $$status

# the hold cells ahead of the SRAM inputs and the distance between the two stages of each
# synchronizer, on both final layouts, which fails above the plan's limit (section Synchronizers)
SYNC_DISTANCE_LIMIT := 20.0

.PHONY: report-layout
report-layout: $(LINK_FINAL).def $(TOP_FINAL).def scripts/sram_hold_cells.py scripts/sync_distance.py
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for level in $(LINK_FINAL) $(TOP_FINAL); do \
	  python3 scripts/sram_hold_cells.py --def $$level.def --lef $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF) || status=1; \
	  python3 scripts/sync_distance.py --def $$level.def --lef $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF) \
	    --limit $(SYNC_DISTANCE_LIMIT) || status=1; \
	done > $(SIGNOFF_OUT)/layout.rpt 2>&1; \
	cat $(SIGNOFF_OUT)/layout.rpt; \
	exit $$status
