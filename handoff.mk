# Hand-off views and their check

HANDOFF_PYTHON ?= python3
HANDOFF_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# The kit's views are fixed here, so that the top's own views, which make passes on to the
# prerequisites of the top's targets, never reach these recipes.
HANDOFF_LEFS := $(CELL_LEFS)
HANDOFF_LIBS_slow := $(SLOW_LIBS)
HANDOFF_LIBS_typ := $(HANDOFF_TYP_LIBS)
HANDOFF_LIBS_fast := $(FAST_LIBS)

# release 1.1 layouts and views
ECO := $(BUILD)/eco
ECO_LINK_FINAL := $(ECO)/jrx_link/final
ECO_TOP_FINAL := $(ECO)/jrx_top/final
ECO_LINK_EXTRACT := $(ECO)/jrx_link/extract
ECO_TOP_EXTRACT := $(ECO)/jrx_top/extract
ECO_VIEWS := $(ECO)/views
ECO_HANDOFF_OUT := $(ECO)/handoff
ECO_LINK_REPORTS := $(BUILD)/signoff/eco_jrx_link/report.json
ECO_TOP_REPORTS := $(BUILD)/signoff/eco_jrx_top/report.json

.PHONY: handoff views-eco-link views-eco-top extract-eco check-handoff handoff-full views-top check-handoff-full

# Extraction

EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Rules for the SPEF file of each corner of a routed DEF, written as FOLDER/CORNER.spef: $(1) is the
# folder, $(2) the DEF, $(3) the LEFs of its blocks beyond the kit's cells and SRAM.
define extraction_rules
$(1)/%.spef: $(2) $(3) flow/abstract/extract.tcl
	@mkdir -p $$(@D)/logs
	EXTRACT_DEF=$(2) EXTRACT_LEFS="$(HANDOFF_LEFS) $(3)" EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_CORNER=$$* \
	  EXTRACT_SPEF=$$@ $$(OPENROAD_RUN) flow/abstract/extract.tcl 2>&1 | tee $$(@D)/logs/$$*.log
endef

$(eval $(call extraction_rules,$(ECO_LINK_EXTRACT),$(ECO_LINK_FINAL).def))
$(eval $(call extraction_rules,$(ECO_TOP_EXTRACT),$(ECO_TOP_FINAL).def,$(ECO_VIEWS)/jrx_link.lef))

extract-eco: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_LINK_EXTRACT)/$(corner).spef $(ECO_TOP_EXTRACT)/$(corner).spef)

# Views of release 1.1

ECO_LINK_VIEWS := $(ECO_VIEWS)/jrx_link.lef $(ECO_VIEWS)/jrx_link.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,lib spef sdc,$(ECO_VIEWS)/jrx_link_$(corner).$(view))) \
  $(foreach mode,$(LINK_MODES),$(ECO_VIEWS)/jrx_link_$(mode).sdc)
ECO_TOP_VIEWS := $(ECO_VIEWS)/jrx_top.lef $(ECO_VIEWS)/jrx_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,lib spef sdc,$(ECO_VIEWS)/jrx_top_$(corner).$(view))) \
  $(foreach mode,$(TOP_MODES),$(ECO_VIEWS)/jrx_top_$(mode).sdc)

# The top's release 1.1 layout has a DEF and no database, so the router's sessions read one made
# from that DEF with the partition's new LEF.
ECO_LINK_DB := $(ECO_LINK_FINAL).odb
ECO_TOP_DB := $(ECO)/jrx_top/handoff.odb

$(ECO_TOP_DB): $(ECO_TOP_FINAL).def $(ECO_VIEWS)/jrx_link.lef flow/abstract/def_db.tcl
	@mkdir -p $(ECO_VIEWS)/logs
	DB_DEF=$< DB_LEFS="$(HANDOFF_LEFS) $(ECO_VIEWS)/jrx_link.lef" DB_OUT=$@ \
	  $(PNR_RUN) flow/abstract/def_db.tcl 2>&1 | tee $(ECO_VIEWS)/logs/jrx_top_db.log

# netlists
$(ECO_VIEWS)/jrx_link.v: $(ECO_LINK_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/jrx_top.v: $(ECO_TOP_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# The partition's grid writes its own pins on TopMetal1, and the top's grid none, so the LEF
# session gives the top pins over its TopMetal2 straps.
$(ECO_VIEWS)/jrx_link.lef: $(ECO_LINK_DB) flow/abstract/lef.tcl
	@mkdir -p $(@D)/logs
	LEF_DB=$< LEF_OUT=$@ SUPPLY_LAYER=TopMetal1 $(PNR_RUN) flow/abstract/lef.tcl 2>&1 | tee $(@D)/logs/jrx_link_lef.log

$(ECO_VIEWS)/jrx_top.lef: $(ECO_TOP_DB) flow/abstract/lef.tcl
	@mkdir -p $(@D)/logs
	LEF_DB=$< LEF_OUT=$@ SUPPLY_LAYER=TopMetal2 $(PNR_RUN) flow/abstract/lef.tcl 2>&1 | tee $(@D)/logs/jrx_top_lef.log

# SPEF files, as extracted
$(ECO_VIEWS)/jrx_link_%.spef: $(ECO_LINK_EXTRACT)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/jrx_top_%.spef: $(ECO_TOP_EXTRACT)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# timing views and the constraints they are made with, a corner in each session
$(ECO_VIEWS)/jrx_link_%.lib $(ECO_VIEWS)/jrx_link_%.sdc: $(ECO_LINK_DB) $(ECO_VIEWS)/jrx_link_%.spef \
    flow/abstract/timing_view.tcl $(jrx_link_SDC)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_link VIEW_DB=$< VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_SPEF=$(ECO_VIEWS)/jrx_link_$*.spef \
	  SDC_FILE=$(jrx_link_SDC) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  $(PNR_RUN) flow/abstract/timing_view.tcl 2>&1 | tee $(@D)/logs/jrx_link_timing_$*.log

$(ECO_VIEWS)/jrx_top_%.lib $(ECO_VIEWS)/jrx_top_%.sdc: $(ECO_TOP_DB) $(ECO_VIEWS)/jrx_top_%.spef \
    $(ECO_VIEWS)/jrx_link_%.lib flow/abstract/timing_view.tcl $(jrx_top_SDC)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_top VIEW_DB=$< VIEW_LIBS="$(HANDOFF_LIBS_$*) $(ECO_VIEWS)/jrx_link_$*.lib" \
	  VIEW_SPEF=$(ECO_VIEWS)/jrx_top_$*.spef SDC_FILE=$(jrx_top_SDC) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  $(PNR_RUN) flow/abstract/timing_view.tcl 2>&1 | tee $(@D)/logs/jrx_top_timing_$*.log

# constraints of each mode, written by the timer on the slow corner's wires
$(foreach mode,$(LINK_MODES),$(ECO_VIEWS)/jrx_link_$(mode).sdc): $(ECO_VIEWS)/jrx_link_%.sdc: $(ECO_LINK_DB) \
    $(ECO_VIEWS)/jrx_link_slow.spef flow/abstract/constraints.tcl $(jrx_link_SDC)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_link VIEW_DB=$< VIEW_LIBS="$(HANDOFF_LIBS_slow)" VIEW_SPEF=$(ECO_VIEWS)/jrx_link_slow.spef \
	  SDC_FILE=$(jrx_link_SDC) VIEW_MODE=$* VIEW_SDC=$@ \
	  $(PNR_RUN) flow/abstract/constraints.tcl 2>&1 | tee $(@D)/logs/jrx_link_constraints_$*.log

$(foreach mode,$(TOP_MODES),$(ECO_VIEWS)/jrx_top_$(mode).sdc): $(ECO_VIEWS)/jrx_top_%.sdc: $(ECO_TOP_DB) \
    $(ECO_VIEWS)/jrx_top_slow.spef $(ECO_VIEWS)/jrx_link_slow.lib flow/abstract/constraints.tcl $(jrx_top_SDC)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_top VIEW_DB=$< VIEW_LIBS="$(HANDOFF_LIBS_slow) $(ECO_VIEWS)/jrx_link_slow.lib" \
	  VIEW_SPEF=$(ECO_VIEWS)/jrx_top_slow.spef SDC_FILE=$(jrx_top_SDC) VIEW_MODE=$* VIEW_SDC=$@ \
	  $(PNR_RUN) flow/abstract/constraints.tcl 2>&1 | tee $(@D)/logs/jrx_top_constraints_$*.log

views-eco-link: $(ECO_LINK_VIEWS)
	@echo "views: the release 1.1 views of jrx_link in $(ECO_VIEWS)"

views-eco-top: $(ECO_TOP_VIEWS)
	@echo "views: the release 1.1 views of jrx_top in $(ECO_VIEWS)"

# both levels' views of release 1.1 and their GDS files
handoff: $(ECO_LINK_VIEWS) $(ECO_TOP_VIEWS) $(ECO_LINK_FINAL).gds $(ECO_TOP_FINAL).gds
	@echo "handoff: release 1.1 views of jrx_link and jrx_top in $(ECO_VIEWS), GDS $(ECO_LINK_FINAL).gds and $(ECO_TOP_FINAL).gds"

# Views of the full flow's layouts, the fallback on the release 1.1 RTL

# Hand-off views of the routed top: a timing view with its SPEF file and constraints a corner, each
# in a session of its own, the constraints of each mode, the LEF and the netlist.
TOP_VIEWS_DIR := $(BUILD)/views
TOP_CORNER_LIBS_slow := $(SLOW_LIBS) $(ABSTRACT)/jrx_link_slow.lib
TOP_CORNER_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(ABSTRACT)/jrx_link_typ.lib
TOP_CORNER_LIBS_fast := $(FAST_LIBS) $(ABSTRACT)/jrx_link_fast.lib
TOP_VIEWS := $(TOP_VIEWS_DIR)/jrx_top.lef $(TOP_VIEWS_DIR)/jrx_top.v \
  $(foreach corner,slow typ fast,$(foreach view,lib spef sdc,$(TOP_VIEWS_DIR)/jrx_top_$(corner).$(view))) \
  $(foreach mode,$(TOP_MODES),$(TOP_VIEWS_DIR)/jrx_top_$(mode).sdc)

$(TOP_VIEWS_DIR)/jrx_top_%.lib $(TOP_VIEWS_DIR)/jrx_top_%.spef $(TOP_VIEWS_DIR)/jrx_top_%.sdc: $(TOP_FINAL).odb \
    flow/jrx_top/views.tcl $(jrx_top_FLOW)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_top SDC_FILE=$(jrx_top_SDC) FLOW_INPUT=$< VIEWS_DIR=$(@D) CORNER=$* \
	  CORNER_LIBS="$(TOP_CORNER_LIBS_$*)" $(PNR_RUN) flow/jrx_top/views.tcl 2>&1 | tee $(@D)/logs/views_$*.log

# constraints of each mode, written by the timer on the slow corner's wires
$(foreach mode,$(TOP_MODES),$(TOP_VIEWS_DIR)/jrx_top_$(mode).sdc): $(TOP_VIEWS_DIR)/jrx_top_%.sdc: $(TOP_FINAL).odb \
    $(TOP_VIEWS_DIR)/jrx_top_slow.spef flow/abstract/constraints.tcl $(jrx_top_FLOW)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_top VIEW_DB=$< VIEW_LIBS="$(TOP_CORNER_LIBS_slow)" VIEW_SPEF=$(TOP_VIEWS_DIR)/jrx_top_slow.spef \
	  SDC_FILE=$(jrx_top_SDC) VIEW_MODE=$* VIEW_SDC=$@ \
	  $(PNR_RUN) flow/abstract/constraints.tcl 2>&1 | tee $(@D)/logs/constraints_$*.log

# The top's grid has no supply pins of its own, so the LEF session gives it pins on TopMetal2.
$(TOP_VIEWS_DIR)/jrx_top.lef: $(TOP_FINAL).odb flow/abstract/lef.tcl
	@mkdir -p $(@D)/logs
	LEF_DB=$< LEF_OUT=$@ SUPPLY_LAYER=TopMetal2 $(PNR_RUN) flow/abstract/lef.tcl 2>&1 | tee $(@D)/logs/lef.log

$(TOP_VIEWS_DIR)/jrx_top.v: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL).v $@

views-top: $(TOP_VIEWS)
	@echo "views: the LEF, netlist, timing views, SPEF files and constraints of jrx_top in $(TOP_VIEWS_DIR)"

# both levels' GDS and views, once the partition's are built
handoff-full: views-link gds-link views-top gds-top
	@echo "handoff: jrx_link in $(ABSTRACT) and $(LINK_FINAL).gds, jrx_top in $(TOP_VIEWS_DIR) and $(TOP_FINAL).gds"

# Checks

# sign-off reports of each full-flow level, of which the first whose inputs are the current files counts
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_LINK_REPORTS := $(BUILD)/signoff_link/report.json $(BUILD)/signoff/jrx_link/report.json
HANDOFF_TOP_REPORTS := $(BUILD)/signoff_top/report.json $(BUILD)/signoff/jrx_top/report.json

HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff/check_handoff.py --sta "$(HANDOFF_STA)" \
  --plan doc/plan.rst --interface doc/interface.rst --limits 'signoff/%s.limits.toml' --tech-lef $(TECH_LEF) \
  --modes $(TOP_MODES) --corner slow slow_1p08V_125C "$(SLOW_LIBS)" --corner typ typ_1p20V_25C "$(HANDOFF_TYP_LIBS)" \
  --corner fast fast_1p32V_m40C "$(FAST_LIBS)"

# The checks build nothing and read the views that are there, so that a view that was never
# built is a miss and not a build.
check-handoff:
	@mkdir -p $(ECO_HANDOFF_OUT)
	$(HANDOFF_CHECK) --out $(ECO_HANDOFF_OUT) --report $(ECO_HANDOFF_OUT)/check_handoff.rpt \
	  --level jrx_link Partition $(ECO_VIEWS) $(ECO_LINK_FINAL).gds "" "$(ECO_LINK_REPORTS)" \
	  --level jrx_top Top $(ECO_VIEWS) $(ECO_TOP_FINAL).gds '$(ECO_VIEWS)/jrx_link_%s.lib' "$(ECO_TOP_REPORTS)"

check-handoff-full:
	@mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_CHECK) --out $(HANDOFF_OUT) --report $(HANDOFF_OUT)/check_handoff.rpt \
	  --level jrx_link Partition $(ABSTRACT) $(LINK_FINAL).gds "" "$(HANDOFF_LINK_REPORTS)" \
	  --level jrx_top Top $(TOP_VIEWS_DIR) $(TOP_FINAL).gds '$(ABSTRACT)/jrx_link_%s.lib' "$(HANDOFF_TOP_REPORTS)"
