# SHADDOCK-JRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD := build
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export SYNTH_LIBS := $(SLOW_LIBS)
export SDC_HELPER_DIR := /opt/signoff
export THREADS

# The slow corner's extraction lies about 11% above the platform's nominal wire values, and the
# fast corner's about 11% below.
export RC_FACTOR := 1.11
export FAST_RC_FACTOR := 0.89
export FLOW_MODE ?= func

# Clock gates come only from the RTL's wrapper, and every flop is swapped for its scan twin
# after the floorplan, so synthesis uses no scan flop.
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp

RTL := $(sort $(wildcard rtl/*.sv))

# Write a file of the inputs' sums, and touch it only when a sum changed, so that a stage runs
# again when its inputs' content changes and not their dates.
define hash_inputs
@mkdir -p $(@D)
@sha1sum $(sort $(filter-out FORCE,$^)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Rules for one level: $(1) is the level, $(2) its stages in order.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC ?= sdc/$(1).sdc
$(1)_FLOW := $$(wildcard flow/common/*.tcl) flow/common/spare_group.txt flow/$(1)/config.tcl flow/$(1)/setup.tcl $$($(1)_SDC)
$(1)_NETLIST := $(BUILD)/$(1)/synth/$(1).v
$(1)_LAST := $(BUILD)/$(1)/$(lastword $(2))

$(BUILD)/$(1)/synth.sha1: $(RTL) $$($(1)_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(hash_inputs)

$$($(1)_NETLIST): $(BUILD)/$(1)/synth.sha1
	@mkdir -p $$(@D)
	$$($(1)_ENV) DESIGN_NAME=$(1) SYNTH_OUT=$$(@D) SDC_FILE=$$($(1)_SDC) RTL_FILES="$(RTL)" \
	  $$(SYNTH_RUN) 2>&1 | tee $$(@D)/synth.log

$$(eval $$(call stage_chain,$(1),$$($(1)_NETLIST),$(2)))
endef

# Rules for one stage: $(1) level, $(2) stage, $(3) the file it starts from.
define stage_rules
$(BUILD)/$(1)/$(2).sha1: $(3) flow/$(1)/$(2).tcl $$($(1)_FLOW) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha1
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) DESIGN_NAME=$(1) SDC_FILE=$$($(1)_SDC) FLOW_INPUT=$(3) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) \
	  $$(PNR_RUN) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

stage_chain = $(if $(3),$(eval $(call stage_rules,$(1),$(firstword $(3)),$(2)))$(call stage_chain,$(1),$(BUILD)/$(1)/$(firstword $(3)).odb,$(wordlist 2,99,$(3))))

# link partition
# Its recipes name the kit views themselves, so that the top's own views, which make passes on
# to prerequisites of the top's targets, never reach a partition stage.
jrx_link_ENV := CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)"
LINK_STAGES := floorplan scan_swap pdn global_place scan_stitch spares detail_place cts global_route detail_route eco final
$(eval $(call level_rules,jrx_link,$(LINK_STAGES)))
LINK := $(jrx_link_DIR)
LINK_PLACED := $(LINK)/detail_place
LINK_FINAL := $(LINK)/final
ABSTRACT ?= $(BUILD)/abstract

.PHONY: synth-link floorplan-link place-link reports-link check-link equiv-link ci-link picture-link early-link \
  route-link gds-link views-link picture-route-link signoff-link-timing signoff-link clean FORCE

synth-link: $(jrx_link_NETLIST)

floorplan-link: $(LINK)/floorplan.odb

place-link: $(LINK_PLACED).odb

# placed timing in every mode, and the flow's checks
$(LINK)/reports/%.rpt: $(LINK_PLACED).odb flow/common/report_mode.tcl $(jrx_link_FLOW)
	@mkdir -p $(@D)
	DESIGN_NAME=jrx_link SDC_FILE=$(jrx_link_SDC) FLOW_INPUT=$< FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(PNR_RUN) flow/common/report_mode.tcl 2>&1 | tee $(@:.rpt=.log)

$(LINK)/reports/layout.rpt: $(LINK_PLACED).odb flow/common/check_layout.tcl $(jrx_link_FLOW)
	@mkdir -p $(@D)
	DESIGN_NAME=jrx_link SDC_FILE=$(jrx_link_SDC) FLOW_INPUT=$< FLOW_REPORT=$@ \
	  $(PNR_RUN) flow/common/check_layout.tcl 2>&1 | tee $(@:.rpt=.log)

reports-link: $(LINK)/reports/func.rpt $(LINK)/reports/mbist.rpt $(LINK)/reports/shift.rpt $(LINK)/reports/layout.rpt

route-link: $(LINK_FINAL).odb

# GDS streamed from the final DEF with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
# The SRAM's layout holds a few empty cells of its bit kit.
GDS_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(LINK_FINAL).gds: $(LINK_FINAL).odb flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(LINK_FINAL).def -rd out=$@ -rd top=jrx_link \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  -rd allow_empty='$(GDS_EMPTY_CELLS)' 2>&1 | tee $(LINK)/logs/gds.log

gds-link: $(LINK_FINAL).gds

# Hand-off views of the routed partition, for the top and for integration: the LEF, the netlist,
# a timing view with its SPEF file and constraints a corner, the other modes' timing views and the
# constraints of each mode at each corner. The top's flow holds the rules of the LEF and the main
# mode's timing views, and the hand-off rules the rest.
LINK_MODES := func mbist shift capture
# The main mode's view of a level at a corner keeps the corner alone in its name, the others add the
# mode: $(1) is the mode, $(2) the corner.
view_stem = $(if $(filter func,$(1)),$(2),$(1)_$(2))
LINK_VIEWS := $(ABSTRACT)/jrx_link.lef $(ABSTRACT)/jrx_link.v \
  $(foreach corner,slow typ fast,$(foreach view,lib spef sdc,$(ABSTRACT)/jrx_link_$(corner).$(view))) \
  $(foreach mode,$(LINK_MODES),$(foreach corner,slow typ fast,$(ABSTRACT)/jrx_link_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(filter-out func,$(LINK_MODES)),$(foreach corner,slow typ fast,$(ABSTRACT)/jrx_link_$(mode)_$(corner).lib))

$(ABSTRACT)/jrx_link.v: $(LINK_FINAL).odb
	@mkdir -p $(@D)
	cp $(LINK_FINAL).v $@

views-link: $(LINK_VIEWS)
	@echo "views: the LEF, netlist, timing views, SPEF files and constraints of jrx_link in $(ABSTRACT)"

# sign-off of the routed partition: timing alone, and the whole run
signoff-link-timing: $(LINK_FINAL).odb
	signoff run -j $(THREADS) signoff/jrx_link.toml --only slack,electrical,clocks --out $(BUILD)/signoff_link_timing

signoff-link: $(LINK_FINAL).gds
	signoff run -j $(THREADS) signoff/jrx_link.toml --out $(BUILD)/signoff_link

# floorplan and scan targets
check-link: $(LINK)/floorplan.odb $(LINK_PLACED).odb
	CHECK_LEVEL=jrx_link FLOORPLAN_DEF=$(LINK)/floorplan.def PLACED_DEF=$(LINK_PLACED).def \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# placed netlist against the RTL
equiv-link: $(LINK_PLACED).odb
	$(EQUIV_RUN) jrx_link $(LINK)/equiv $(LINK_PLACED).v $(LINK)/synth/stages "link_clk ring_clk" "link_rst_n ring_rst_n" "$(RTL)"

# synthesis to placement with the checks that CI needs
ci-link: reports-link check-link equiv-link

# early sign-off of the placed partition
early-link: $(LINK_PLACED).odb
	signoff run -j $(THREADS) signoff/jrx_link.toml --early $(LINK_PLACED).def

# small picture of the placed partition
picture-link: $(LINK_PLACED).odb
	QT_QPA_PLATFORM=offscreen PICTURE=runs/jrx_link_place.png PICTURE_DEF=$(LINK_PLACED).def \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/save_picture.tcl

# small picture of the routed partition
picture-route-link: $(LINK_FINAL).odb
	QT_QPA_PLATFORM=offscreen PICTURE=runs/jrx_link_route.png PICTURE_DEF=$(LINK_FINAL).def PICTURE_WIDTH=600 \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/save_picture.tcl

# top level: flow/jrx_top/top.mk calls level_rules for jrx_top with its own stages
-include flow/jrx_top/top.mk

# continuous integration
include ci.mk

# the hand-off views and their check
include handoff.mk

# earlier releases, and the equivalence of release 1.4's RTL with release 1.3's
include release.mk
include equiv_release.mk

# the project's own sign-off checks
include signoff.mk

# power by unit, clock branch and register bank
include power.mk

# setup slack of the flow against sign-off
include correlation.mk

clean:
	rm -rf $(BUILD)/jrx_link

FORCE:
