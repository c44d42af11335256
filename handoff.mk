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

# the release's layouts and views, both levels from the flow
REL := $(BUILD)/release
REL_LINK_FINAL := $(LINK_FINAL)
REL_TOP_FINAL := $(TOP_FINAL)
REL_LINK_EXTRACT := $(REL)/jrx_link/extract
REL_TOP_EXTRACT := $(REL)/jrx_top/extract

# the final stage of each level writes its DEF and netlist beside its database
$(REL_LINK_FINAL).def $(REL_LINK_FINAL).v: $(REL_LINK_FINAL).odb ;
$(REL_TOP_FINAL).def $(REL_TOP_FINAL).v: $(REL_TOP_FINAL).odb ;
REL_VIEWS := $(REL)/views
REL_HANDOFF_OUT := $(REL)/handoff
REL_LINK_REPORTS := $(BUILD)/signoff/jrx_link/report.json
REL_TOP_REPORTS := $(BUILD)/signoff/jrx_top/report.json

.PHONY: handoff views-release-link views-release-top extract-release check-handoff handoff-full views-top check-handoff-full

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

$(eval $(call extraction_rules,$(REL_LINK_EXTRACT),$(REL_LINK_FINAL).def))
$(eval $(call extraction_rules,$(REL_TOP_EXTRACT),$(REL_TOP_FINAL).def,$(REL_VIEWS)/jrx_link.lef))

extract-release: $(foreach corner,$(HANDOFF_CORNERS),$(REL_LINK_EXTRACT)/$(corner).spef $(REL_TOP_EXTRACT)/$(corner).spef)

# Views of the release

# Each timing view and each mode's constraints are written in a session with one corner loaded, so
# that the port budgets' reference register is the one nearest the mean clock arrival at that corner.
REL_LINK_VIEWS := $(REL_VIEWS)/jrx_link.lef $(REL_VIEWS)/jrx_link.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,spef sdc,$(REL_VIEWS)/jrx_link_$(corner).$(view))) \
  $(foreach mode,$(LINK_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(REL_VIEWS)/jrx_link_$(call view_stem,$(mode),$(corner)).lib $(REL_VIEWS)/jrx_link_$(mode)_$(corner).sdc))
REL_TOP_VIEWS := $(REL_VIEWS)/jrx_top.lef $(REL_VIEWS)/jrx_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,spef sdc,$(REL_VIEWS)/jrx_top_$(corner).$(view))) \
  $(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(REL_VIEWS)/jrx_top_$(call view_stem,$(mode),$(corner)).lib $(REL_VIEWS)/jrx_top_$(mode)_$(corner).sdc))

# The router's sessions read the top's layout from its DEF with the hand-off LEF of the partition.
REL_LINK_DB := $(REL_LINK_FINAL).odb
REL_TOP_DB := $(REL)/jrx_top/handoff.odb

$(REL_TOP_DB): $(REL_TOP_FINAL).def $(REL_VIEWS)/jrx_link.lef flow/abstract/def_db.tcl
	@mkdir -p $(@D) $(REL_VIEWS)/logs
	DB_DEF=$< DB_LEFS="$(HANDOFF_LEFS) $(REL_VIEWS)/jrx_link.lef" DB_OUT=$@ \
	  $(PNR_RUN) flow/abstract/def_db.tcl 2>&1 | tee $(REL_VIEWS)/logs/jrx_top_db.log

# netlists
$(REL_VIEWS)/jrx_link.v: $(REL_LINK_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(REL_VIEWS)/jrx_top.v: $(REL_TOP_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# The partition's grid writes its own pins on TopMetal1, and the top's grid none, so the LEF
# session gives the top pins over its TopMetal2 straps.
$(REL_VIEWS)/jrx_link.lef: $(REL_LINK_DB) flow/abstract/lef.tcl
	@mkdir -p $(@D)/logs
	LEF_DB=$< LEF_OUT=$@ SUPPLY_LAYER=TopMetal1 $(PNR_RUN) flow/abstract/lef.tcl 2>&1 | tee $(@D)/logs/jrx_link_lef.log

$(REL_VIEWS)/jrx_top.lef: $(REL_TOP_DB) flow/abstract/lef.tcl
	@mkdir -p $(@D)/logs
	LEF_DB=$< LEF_OUT=$@ SUPPLY_LAYER=TopMetal2 $(PNR_RUN) flow/abstract/lef.tcl 2>&1 | tee $(@D)/logs/jrx_top_lef.log

# SPEF files, as extracted
$(REL_VIEWS)/jrx_link_%.spef: $(REL_LINK_EXTRACT)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(REL_VIEWS)/jrx_top_%.spef: $(REL_TOP_EXTRACT)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Rules for the timing view of a level in one mode at one corner: $(1) is the level, $(2) the mode,
# $(3) the corner, $(4) the views' folder, $(5) the level's database and $(6) the libraries of the
# corner, the partition's view of the mode among them at the top. The main mode's view also writes
# the constraints that it is made with.
define timing_view_rules
$(4)/$(1)_$(call view_stem,$(2),$(3)).lib $(if $(filter func,$(2)),$(4)/$(1)_$(3).sdc) &: $(5) $(4)/$(1)_$(3).spef \
    $(filter-out $(HANDOFF_LIBS_$(3)),$(6)) flow/abstract/timing_view.tcl $$($(1)_SDC)
	@mkdir -p $$(@D)/logs
	DESIGN_NAME=$(1) VIEW_DB=$(5) VIEW_LIBS="$(6)" VIEW_SPEF=$(4)/$(1)_$(3).spef SDC_FILE=$$($(1)_SDC) \
	  VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(4) \
	  $$(PNR_RUN) flow/abstract/timing_view.tcl 2>&1 | tee $(4)/logs/$(1)_timing_$(2)_$(3).log
endef

# Rules for the constraints of a level in one mode at one corner: $(1) to $(4) as above, $(5) the
# level's DEF, $(6) the libraries of the corner and $(7) the LEFs of its blocks beyond the kit's. The
# top reads the partition's main view, as its sign-off does in every mode.
define mode_constraints_rules
$(4)/$(1)_$(2)_$(3).sdc: $(5) $(7) $(4)/$(1)_$(3).spef $(filter-out $(HANDOFF_LIBS_$(3)),$(6)) \
    flow/abstract/constraints.tcl $$($(1)_SDC)
	@mkdir -p $$(@D)/logs
	DESIGN_NAME=$(1) VIEW_DEF=$(5) VIEW_LEFS="$(HANDOFF_LEFS) $(7)" VIEW_LIBS="$(6)" VIEW_SPEF=$(4)/$(1)_$(3).spef \
	  SDC_FILE=$$($(1)_SDC) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$$@ \
	  $$(OPENROAD_RUN) flow/abstract/constraints.tcl 2>&1 | tee $(4)/logs/$(1)_constraints_$(2)_$(3).log
endef

$(foreach mode,$(LINK_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timing_view_rules,jrx_link,$(mode),$(corner),$(REL_VIEWS),$(REL_LINK_DB),$(HANDOFF_LIBS_$(corner))))\
  $(eval $(call mode_constraints_rules,jrx_link,$(mode),$(corner),$(REL_VIEWS),$(REL_LINK_FINAL).def,$(HANDOFF_LIBS_$(corner))))))
$(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timing_view_rules,jrx_top,$(mode),$(corner),$(REL_VIEWS),$(REL_TOP_DB),\
    $(HANDOFF_LIBS_$(corner)) $(REL_VIEWS)/jrx_link_$(call view_stem,$(mode),$(corner)).lib))\
  $(eval $(call mode_constraints_rules,jrx_top,$(mode),$(corner),$(REL_VIEWS),$(REL_TOP_FINAL).def,\
    $(HANDOFF_LIBS_$(corner)) $(REL_VIEWS)/jrx_link_$(corner).lib,$(REL_VIEWS)/jrx_link.lef))))

# the partition's other modes' views and every mode's constraints for the top's flow, a corner in
# each session
$(foreach mode,$(filter-out func,$(LINK_MODES)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timing_view_rules,jrx_link,$(mode),$(corner),$(ABSTRACT),$(LINK_FINAL).odb,$(HANDOFF_LIBS_$(corner))))))
$(foreach mode,$(LINK_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call mode_constraints_rules,jrx_link,$(mode),$(corner),$(ABSTRACT),$(LINK_FINAL).def,$(HANDOFF_LIBS_$(corner))))))

views-release-link: $(REL_LINK_VIEWS)
	@echo "views: the release views of jrx_link in $(REL_VIEWS)"

views-release-top: $(REL_TOP_VIEWS)
	@echo "views: the release views of jrx_top in $(REL_VIEWS)"

# both levels' views of the release and their GDS files
handoff: $(REL_LINK_VIEWS) $(REL_TOP_VIEWS) $(REL_LINK_FINAL).gds $(REL_TOP_FINAL).gds
	@echo "handoff: release views of jrx_link and jrx_top in $(REL_VIEWS), GDS $(REL_LINK_FINAL).gds and $(REL_TOP_FINAL).gds"

# Views of the full flow's top, the fallback

# Hand-off views of the routed top: a timing view with its SPEF file and constraints a corner, each
# in a session of its own, the constraints of each mode, the LEF and the netlist.
TOP_VIEWS_DIR := $(BUILD)/views
TOP_CORNER_LIBS_slow := $(SLOW_LIBS) $(ABSTRACT)/jrx_link_slow.lib
TOP_CORNER_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(ABSTRACT)/jrx_link_typ.lib
TOP_CORNER_LIBS_fast := $(FAST_LIBS) $(ABSTRACT)/jrx_link_fast.lib
TOP_VIEWS := $(TOP_VIEWS_DIR)/jrx_top.lef $(TOP_VIEWS_DIR)/jrx_top.v \
  $(foreach corner,slow typ fast,$(foreach view,lib spef sdc,$(TOP_VIEWS_DIR)/jrx_top_$(corner).$(view))) \
  $(foreach mode,$(TOP_MODES),$(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/jrx_top_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(filter-out func,$(TOP_MODES)),$(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/jrx_top_$(mode)_$(corner).lib))

$(TOP_VIEWS_DIR)/jrx_top_%.lib $(TOP_VIEWS_DIR)/jrx_top_%.spef $(TOP_VIEWS_DIR)/jrx_top_%.sdc: $(TOP_FINAL).odb \
    flow/jrx_top/views.tcl $(jrx_top_FLOW)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_top SDC_FILE=$(jrx_top_SDC) FLOW_INPUT=$< VIEWS_DIR=$(@D) CORNER=$* \
	  CORNER_LIBS="$(TOP_CORNER_LIBS_$*)" $(PNR_RUN) flow/jrx_top/views.tcl 2>&1 | tee $(@D)/logs/views_$*.log

# the other modes' views and every mode's constraints, a corner in each session
$(foreach mode,$(filter-out func,$(TOP_MODES)),$(foreach corner,slow typ fast,\
  $(eval $(call timing_view_rules,jrx_top,$(mode),$(corner),$(TOP_VIEWS_DIR),$(TOP_FINAL).odb,\
    $(filter-out $(ABSTRACT)/%,$(TOP_CORNER_LIBS_$(corner))) $(ABSTRACT)/jrx_link_$(mode)_$(corner).lib))))
$(foreach mode,$(TOP_MODES),$(foreach corner,slow typ fast,\
  $(eval $(call mode_constraints_rules,jrx_top,$(mode),$(corner),$(TOP_VIEWS_DIR),$(TOP_FINAL).def,\
    $(TOP_CORNER_LIBS_$(corner)),$(PARTITION_LEF)))))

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
	@mkdir -p $(REL_HANDOFF_OUT)
	$(HANDOFF_CHECK) --out $(REL_HANDOFF_OUT) --report $(REL_HANDOFF_OUT)/check_handoff.rpt \
	  --level jrx_link Partition $(REL_VIEWS) $(REL_LINK_FINAL).gds "" "$(REL_LINK_REPORTS)" \
	  --level jrx_top Top $(REL_VIEWS) $(REL_TOP_FINAL).gds '$(REL_VIEWS)/jrx_link_%s.lib' "$(REL_TOP_REPORTS)"

check-handoff-full:
	@mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_CHECK) --out $(HANDOFF_OUT) --report $(HANDOFF_OUT)/check_handoff.rpt \
	  --level jrx_link Partition $(ABSTRACT) $(LINK_FINAL).gds "" "$(HANDOFF_LINK_REPORTS)" \
	  --level jrx_top Top $(TOP_VIEWS_DIR) $(TOP_FINAL).gds '$(ABSTRACT)/jrx_link_%s.lib' "$(HANDOFF_TOP_REPORTS)"
