# Top level flow

TOP := $(BUILD)/jrx_top
ABSTRACT ?= $(BUILD)/abstract
jrx_top_SDC := sdc/jrx_top.sdc
jrx_top_NETLIST := $(TOP)/synth/jrx_top.v
TOP_STAGES := floorplan pdn scan_swap global_place scan_stitch spares detail_place cts global_route detail_route eco final
TOP_PLACED := $(TOP)/detail_place
TOP_MODES := func mbist shift capture

# The partitions are hardened blocks, so the top reads their views and none of their RTL.
TOP_RTL := $(filter-out rtl/jrx_link.sv,$(RTL))
PARTITION_LEF := $(ABSTRACT)/jrx_link.lef
PARTITION_LIBS := $(foreach corner,slow typ fast,$(ABSTRACT)/jrx_link_$(corner).lib)
jrx_top_FLOW := $(wildcard flow/common/*.tcl) flow/common/spare_group.txt flow/jrx_top/config.tcl flow/jrx_top/setup.tcl \
  flow/jrx_top/macros.tcl flow/jrx_top/pins.tcl flow/jrx_top/regions.tcl flow/jrx_top/port_buffers.tcl $(jrx_top_SDC) $(PARTITION_LEF) \
  $(PARTITION_LIBS)

$(TOP)/%: export CELL_LEFS := $(CELL_LEFS) $(PARTITION_LEF)
$(TOP)/%: export SLOW_LIBS := $(SLOW_LIBS) $(ABSTRACT)/jrx_link_slow.lib
$(TOP)/%: export FAST_LIBS := $(FAST_LIBS) $(ABSTRACT)/jrx_link_fast.lib

.PHONY: abstract synth-top floorplan-top place-top reports-top picture-top early-top

# partition views: one LEF, and one timing view a corner, each in a session of its own
abstract: $(PARTITION_LEF) $(PARTITION_LIBS)

$(PARTITION_LEF): $(LINK_FINAL).odb flow/abstract/lef.tcl
	@mkdir -p $(@D)/logs
	LEF_DB=$< LEF_OUT=$@ SUPPLY_LAYER=TopMetal1 $(PNR_RUN) flow/abstract/lef.tcl 2>&1 | tee $(@D)/logs/lef.log

$(ABSTRACT)/jrx_link_%.lib $(ABSTRACT)/jrx_link_%.spef $(ABSTRACT)/jrx_link_%.sdc: $(LINK_FINAL).odb \
    flow/abstract/timing.tcl flow/common/stage.tcl $(jrx_link_SDC)
	@mkdir -p $(@D)/logs
	PARTITION_DB=$< PARTITION_SDC=$(jrx_link_SDC) ABSTRACT_DIR=$(@D) SRAM_DIR=$(SRAM_DIR) CORNER=$* \
	  $(PNR_RUN) flow/abstract/timing.tcl 2>&1 | tee $(@D)/logs/timing_$*.log

# synthesis with the partitions as black boxes timed by their slow view
$(TOP)/synth.sha1: $(TOP_RTL) $(jrx_top_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(ABSTRACT)/jrx_link_slow.lib FORCE
	$(hash_inputs)

$(jrx_top_NETLIST): $(TOP)/synth.sha1
	@mkdir -p $(@D)
	DESIGN_NAME=jrx_top SYNTH_OUT=$(@D) SDC_FILE=$(jrx_top_SDC) RTL_FILES="$(TOP_RTL)" \
	  SYNTH_LIBS="$(SYNTH_LIBS) $(ABSTRACT)/jrx_link_slow.lib" \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

$(eval $(call stage_chain,jrx_top,$(jrx_top_NETLIST),$(TOP_STAGES)))

synth-top: $(jrx_top_NETLIST)

floorplan-top: $(TOP)/floorplan.odb

place-top: $(TOP_PLACED).odb

# placed timing in every mode at the slow corner, and the placement figures
$(TOP)/reports/%.rpt: $(TOP_PLACED).odb flow/common/report_mode.tcl $(jrx_top_FLOW)
	@mkdir -p $(@D)
	DESIGN_NAME=jrx_top SDC_FILE=$(jrx_top_SDC) FLOW_INPUT=$< FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(PNR_RUN) flow/common/report_mode.tcl 2>&1 | tee $(@:.rpt=.log)

$(TOP)/reports/placement.rpt: $(TOP_PLACED).odb flow/jrx_top/report_placement.tcl $(jrx_top_FLOW)
	@mkdir -p $(@D)
	DESIGN_NAME=jrx_top SDC_FILE=$(jrx_top_SDC) FLOW_INPUT=$< FLOW_REPORT=$@ \
	  $(PNR_RUN) flow/jrx_top/report_placement.tcl 2>&1 | tee $(@:.rpt=.log)

reports-top: $(foreach mode,$(TOP_MODES),$(TOP)/reports/$(mode).rpt) $(TOP)/reports/placement.rpt

# picture of the placed top, cut to 64 colours to stay well under 300 kB
picture-top: $(TOP_PLACED).odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(TOP)/place.png PICTURE_DEF=$(TOP_PLACED).def \
	  CELL_LEFS="$(CELL_LEFS) $(PARTITION_LEF)" $(OPENROAD) -no_init -no_splash -exit flow/common/save_picture.tcl
	convert $(TOP)/place.png -colors 64 PNG8:runs/jrx_top_place.png

# early sign-off of the placed top
early-top: $(TOP_PLACED).odb
	signoff run -j $(THREADS) signoff/jrx_top.toml --early $(TOP_PLACED).def

# routed top
TOP_FINAL := $(TOP)/final

.PHONY: route-top gds-top picture-route-top picture-congestion-top signoff-top-timing signoff-top

route-top: $(TOP_FINAL).odb

# GDS streamed from the final DEF with the partition's GDS and the kit's cell and SRAM layouts
$(TOP_FINAL).gds: $(TOP_FINAL).odb $(LINK_FINAL).gds flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(TOP_FINAL).def -rd out=$@ -rd top=jrx_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF)" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd blocks=$(LINK_FINAL).gds -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  2>&1 | tee $(TOP)/logs/gds.log

gds-top: $(TOP_FINAL).gds

# picture of the routed top, cut to 64 colours to stay under 300 kB
picture-route-top: $(TOP_FINAL).odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(TOP)/route.png PICTURE_DEF=$(TOP_FINAL).def PICTURE_WIDTH=600 \
	  CELL_LEFS="$(CELL_LEFS) $(PARTITION_LEF)" $(OPENROAD) -no_init -no_splash -exit flow/common/save_picture.tcl
	convert $(TOP)/route.png -colors 64 PNG8:runs/jrx_top_route.png

# estimated congestion of the west column after global route, with the router's overflowed gcells
picture-congestion-top: $(TOP)/global_route.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(TOP)/congestion.png PICTURE_DEF=$(TOP)/global_route.def \
	  PICTURE_MARKERS=$(TOP)/global_route_congestion.rpt PICTURE_AREA="0 500 700 2500" PICTURE_WIDTH=350 \
	  CELL_LEFS="$(CELL_LEFS) $(PARTITION_LEF)" $(OPENROAD) -gui -no_init -no_splash -exit scripts/congestion_picture.tcl
	convert $(TOP)/congestion.png -colors 64 PNG8:runs/jrx_top_congestion.png

# sign-off of the routed top: timing alone, and the whole run
signoff-top-timing: $(TOP_FINAL).odb
	python3 flow/jrx_top/check_taps.py $(TOP)/pdn.taps signoff/jrx_top.toml
	signoff run -j $(THREADS) signoff/jrx_top.toml --only slack,electrical,clocks --out $(BUILD)/signoff_top_timing

signoff-top: $(TOP_FINAL).gds
	python3 flow/jrx_top/check_taps.py $(TOP)/pdn.taps signoff/jrx_top.toml
	signoff run -j $(THREADS) signoff/jrx_top.toml --out $(BUILD)/signoff_top
