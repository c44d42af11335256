# Earlier releases, the top's spare cells of release 1.2 and its metal-only change of release 1.3

# Release 1.0 is built from the release commit's own files by that commit's own make, in a tree of
# its own under the build folder. Its flow repeats exactly only at the thread count of the release
# run, and its DEF files must match that run's before anything reads them. Release 1.2 keeps its
# top's layout and its partition's pins, outline and grid. The record of the release run gives
# the first eight digits of each sum.
RELEASE_1_0 := bc5518ea70046e7833824733ebdbede47bdce9d3
RELEASE_1_0_THREADS := 4
RELEASE_1_0_LINK_DEF_SHA1 := 4ccbfb983f73ffaa1c4b4872d9a18c3ff8c81436
RELEASE_1_0_TOP_DEF_SHA1 := 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743
R10 := $(BUILD)/release-1.0
R10_TREE := $(R10)/tree
R10_BUILD := $(R10_TREE)/build
R10_LINK_NETLIST := $(R10_BUILD)/jrx_link/synth/jrx_link.v
R10_LINK_FINAL := $(R10_BUILD)/jrx_link/final
R10_TOP_FINAL := $(R10_BUILD)/jrx_top/final
R10_TOP_SYNTH := $(R10_BUILD)/jrx_top/synth/jrx_top.v
R10_TOP_TAPS := $(R10_BUILD)/jrx_top/pdn.taps

.PHONY: release-1.0 release-1.1 check-top-unchanged release-top picture-release-top picture-spares

# Take the release commit's files out of the history.
$(R10)/extracted:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || { \
	  echo "make: release 1.0 (commit $(RELEASE_1_0)) is not in this repository's history, so it cannot be built; clone the repository with its full history" >&2; exit 1; }
	rm -rf $(R10_TREE)
	mkdir -p $(R10_TREE)
	git archive $(RELEASE_1_0) | tar -x -C $(R10_TREE)
	touch $@

# Build both routed levels there, with none of the variables of this make's command line.
$(R10)/built: $(R10)/extracted
	$(MAKE) -C $(R10_TREE) MAKEOVERRIDES= route-top THREADS=$(RELEASE_1_0_THREADS) \
	  2>&1 | tee $(R10)/build.log
	touch $@

# Stop unless the DEF files are those of the release run.
$(R10)/checked: $(R10)/built
	@for entry in $(RELEASE_1_0_LINK_DEF_SHA1):$(R10_LINK_FINAL).def $(RELEASE_1_0_TOP_DEF_SHA1):$(R10_TOP_FINAL).def; do \
	  expected=$${entry%%:*}; file=$${entry#*:}; actual=$$(sha1sum $$file | cut -d" " -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "make: $$file has sha1 $$actual, not release 1.0's $$expected; the build differs from the release" >&2; exit 1; fi; \
	  echo "release 1.0: $$file sha1 $$actual as released"; \
	done
	touch $@

# The release's files are older than the stamp that checks them, so they follow it in order only,
# and a later make does not take them for changed.
$(R10_LINK_NETLIST) $(R10_LINK_FINAL).odb $(R10_LINK_FINAL).def $(R10_LINK_FINAL).v $(R10_TOP_FINAL).odb \
  $(R10_TOP_FINAL).def $(R10_TOP_FINAL).v $(R10_TOP_SYNTH) $(R10_TOP_TAPS): | $(R10)/checked

release-1.0: $(R10)/checked


# Release 1.1 is built the same way from its commit, whose make takes release 1.0 from the
# history in turn. The tree made by git archive has no history of its own, so its make reads
# this repository's.
RELEASE_1_1 := c507eb1bf719061c3945f7ec3d69f564282aace1
RELEASE_1_1_THREADS := 4
RELEASE_1_1_LINK_DEF_SHA1 := 9dcfdfc35d7fa7602884dfcd20ff861c73b237e9
RELEASE_1_1_TOP_DEF_SHA1 := 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743
R11 := $(BUILD)/release-1.1
R11_TREE := $(R11)/tree
GIT_HISTORY := $(abspath $(shell git rev-parse --git-dir 2>/dev/null))

$(R11)/extracted:
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null || { \
	  echo "make: release 1.1 (commit $(RELEASE_1_1)) is not in this repository's history, so it cannot be built; clone the repository with its full history" >&2; exit 1; }
	rm -rf $(R11_TREE)
	mkdir -p $(R11_TREE)
	git archive $(RELEASE_1_1) | tar -x -C $(R11_TREE)
	touch $@

$(R11)/built: $(R11)/extracted
	GIT_DIR=$(GIT_HISTORY) $(MAKE) -C $(R11_TREE) MAKEOVERRIDES= eco-link eco-top THREADS=$(RELEASE_1_1_THREADS) \
	  2>&1 | tee $(R11)/build.log
	touch $@

$(R11)/checked: $(R11)/built
	@for entry in $(RELEASE_1_1_LINK_DEF_SHA1):$(R11_TREE)/build/eco/jrx_link/final.def \
	    $(RELEASE_1_1_TOP_DEF_SHA1):$(R11_TREE)/build/eco/jrx_top/final.def; do \
	  expected=$${entry%%:*}; file=$${entry#*:}; actual=$$(sha1sum $$file | cut -d" " -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "make: $$file has sha1 $$actual, not release 1.1's $$expected; the build differs from the release" >&2; exit 1; fi; \
	  echo "release 1.1: $$file sha1 $$actual as released"; \
	done
	touch $@

release-1.1: $(R11)/checked

# Release 1.1 has no [frozen] table at the top, whose layout is release 1.0's own: this step
# stops unless its DEF and netlist are release 1.0's.
check-top-unchanged: $(R11)/checked
	GIT_DIR=$(GIT_HISTORY) $(MAKE) -C $(R11_TREE) MAKEOVERRIDES= check-top-unchanged THREADS=$(RELEASE_1_1_THREADS)


# Release 1.2 is built the same way from its commit, whose make takes release 1.0 from the history
# and places the top's spare cells on it. Release 1.3 changes only the top's metal on this layout.
RELEASE_1_2 := c9fc128c54ef8e1f108d34baf274066b554be146
RELEASE_1_2_THREADS := 4
RELEASE_1_2_LINK_DEF_SHA1 := f69d40adf7839a585fd6c7d6aada18705d3f6aa3
RELEASE_1_2_TOP_DEF_SHA1 := 369c94804ff7530d0138434a0e145176d26a480b
R12 := $(BUILD)/release-1.2
R12_TREE := $(R12)/tree

.PHONY: release-1.2 check-masks

$(R12)/extracted:
	@git cat-file -e $(RELEASE_1_2)^{commit} 2>/dev/null || { \
	  echo "make: release 1.2 (commit $(RELEASE_1_2)) is not in this repository's history, so it cannot be built; clone the repository with its full history" >&2; exit 1; }
	rm -rf $(R12_TREE)
	mkdir -p $(R12_TREE)
	git archive $(RELEASE_1_2) | tar -x -C $(R12_TREE)
	touch $@

$(R12)/built: $(R12)/extracted
	GIT_DIR=$(GIT_HISTORY) $(MAKE) -C $(R12_TREE) MAKEOVERRIDES= gds-link release-top THREADS=$(RELEASE_1_2_THREADS) \
	  2>&1 | tee $(R12)/build.log
	touch $@

$(R12)/checked: $(R12)/built
	@for entry in $(RELEASE_1_2_LINK_DEF_SHA1):$(R12_TREE)/build/jrx_link/final.def \
	    $(RELEASE_1_2_TOP_DEF_SHA1):$(R12_TREE)/build/release/jrx_top/final.def; do \
	  expected=$${entry%%:*}; file=$${entry#*:}; actual=$$(sha1sum $$file | cut -d" " -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "make: $$file has sha1 $$actual, not release 1.2's $$expected; the build differs from the release" >&2; exit 1; fi; \
	  echo "release 1.2: $$file sha1 $$actual as released"; \
	done
	touch $@

release-1.2: $(R12)/checked

# Mask layers of the top against release 1.2's. Only the drawing layers Metal1 to Metal5 and Via1
# to Via4 may differ. The inputs are named here and built by their own rules.
MASKS_START ?= $(REL)/jrx_top_1_2/final.gds
MASKS_FINAL ?= $(REL)/jrx_top/final.gds
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-masks: $(MASKS_START) $(MASKS_FINAL) scripts/eco/compare_masks.py
	@mkdir -p $(REL)/jrx_top
	$(MASKS_PYTHON) scripts/eco/compare_masks.py --start $(MASKS_START) --final $(MASKS_FINAL) \
	  --threads $(THREADS) --report $(REL)/jrx_top/masks.rpt

# The partition's grid on Metal5 and TopMetal1 must be release 1.0's, which the top's grid joins.
GRID_CHECK = python3 scripts/eco/check_grid.py --start $(R10_LINK_FINAL).def --final $(LINK_FINAL).def \
  --layers Metal5 TopMetal1

.PHONY: check-link-grid
check-link-grid: $(LINK_FINAL).odb $(R10)/checked scripts/eco/check_grid.py
	$(GRID_CHECK) --report $(LINK)/grid.rpt

# The partition's clock insertion at its pins against release 1.0's, both from views made the
# same way as the hand-off views. The tolerance is derived in the plan, section Spare cells.
R10_VIEWS := $(R10)/views
R10_EXTRACT := $(R10)/extract
LINK_CLOCK_TOLERANCE := 0.12
$(eval $(call extraction_rules,$(R10_EXTRACT),$(R10_LINK_FINAL).def))

$(R10_VIEWS)/jrx_link_%.spef: $(R10_EXTRACT)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(R10_VIEWS)/jrx_link_%.lib: $(R10_LINK_FINAL).odb $(R10_VIEWS)/jrx_link_%.spef flow/abstract/timing_view.tcl $(jrx_link_SDC)
	@mkdir -p $(@D)/logs
	DESIGN_NAME=jrx_link VIEW_DB=$< VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_SPEF=$(R10_VIEWS)/jrx_link_$*.spef \
	  SDC_FILE=$(jrx_link_SDC) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  $(PNR_RUN) flow/abstract/timing_view.tcl 2>&1 | tee $(@D)/logs/jrx_link_timing_$*.log

CLOCK_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(R10_VIEWS)/jrx_link_$(corner).lib $(REL_VIEWS)/jrx_link_$(corner).lib)
CLOCK_CHECK = python3 scripts/eco/check_clock_views.py --start '$(R10_VIEWS)/jrx_link_%s.lib' \
  --final '$(REL_VIEWS)/jrx_link_%s.lib' --corners $(HANDOFF_CORNERS) --pins link_clk ring_clk \
  --slews 0.1 0.05 0.2 0.4 --tolerance $(LINK_CLOCK_TOLERANCE)

.PHONY: check-link-clock
check-link-clock: $(CLOCK_VIEWS) scripts/eco/check_clock_views.py
	$(CLOCK_CHECK) --report $(LINK)/clock_views.rpt

# The top's worst slack on its paths into and out of the partitions, with release 1.0's partition
# views and with release 1.2's, from which the plan derives that tolerance
BOUNDARY_OUT := $(REL)/boundary
.PHONY: boundary-slack
boundary-slack: $(REL_TOP_EXTRACT)/slow.spef $(REL_TOP_EXTRACT)/fast.spef $(REL_TOP_FINAL).v scripts/eco/boundary_slack.tcl \
    $(foreach corner,slow fast,$(R10_VIEWS)/jrx_link_$(corner).lib $(REL_VIEWS)/jrx_link_$(corner).lib)
	@mkdir -p $(BOUNDARY_OUT)
	$(foreach views,1.0:$(R10_VIEWS) 1.2:$(REL_VIEWS),$(foreach corner,slow fast,\
	  SLACK_LIBS="$(HANDOFF_LIBS_$(corner)) $(lastword $(subst :, ,$(views)))/jrx_link_$(corner).lib" \
	  SLACK_NETLIST=$(REL_TOP_FINAL).v SLACK_SPEF=$(REL_TOP_EXTRACT)/$(corner).spef SLACK_SDC=$(jrx_top_SDC) \
	  SLACK_CLOCKS="link_clk ring_clk" SLACK_REPORT=$(BOUNDARY_OUT)/views_$(firstword $(subst :, ,$(views)))_$(corner).rpt \
	  $(HANDOFF_STA) scripts/eco/boundary_slack.tcl > $(BOUNDARY_OUT)/views_$(firstword $(subst :, ,$(views)))_$(corner).log 2>&1;))
	grep -H boundary $(BOUNDARY_OUT)/*.rpt

# Release 1.2: the top's spare cells, placed in the free sites of release 1.0's layout with every
# released cell locked, their tie nets routed, and the rows filled again. The session reads the
# partition's release 1.0 views, since nothing here is timed. Release 1.3 starts from this layout,
# so its DEF must be release 1.2's before anything reads it.
SPARE_TOP := $(REL)/jrx_top_1_2
SPARE_TOP_ENV = DESIGN_NAME=jrx_top SDC_FILE=$(jrx_top_SDC) \
  CELL_LEFS="$(CELL_LEFS) $(R10_BUILD)/abstract/jrx_link.lef" \
  SLOW_LIBS="$(SLOW_LIBS) $(R10_BUILD)/abstract/jrx_link_slow.lib" \
  FAST_LIBS="$(FAST_LIBS) $(R10_BUILD)/abstract/jrx_link_fast.lib"
SPARE_TOP_FLOW := flow/jrx_top/config.tcl flow/jrx_top/setup.tcl flow/common/stage.tcl flow/common/spares.tcl \
  flow/common/spare_group.txt eco/common.tcl eco/jrx_top/config.tcl $(jrx_top_SDC)

$(SPARE_TOP)/spares.odb: $(R10_TOP_FINAL).odb eco/jrx_top/spares.tcl $(SPARE_TOP_FLOW)
	@mkdir -p $(SPARE_TOP)/logs
	$(SPARE_TOP_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$(SPARE_TOP)/spares \
	  $(PNR_RUN) eco/jrx_top/spares.tcl 2>&1 | tee $(SPARE_TOP)/logs/spares.log

$(SPARE_TOP)/final.odb: $(SPARE_TOP)/spares.odb eco/jrx_top/final.tcl $(SPARE_TOP_FLOW)
	$(SPARE_TOP_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$(SPARE_TOP)/final \
	  $(PNR_RUN) eco/jrx_top/final.tcl 2>&1 | tee $(SPARE_TOP)/logs/final.log

$(SPARE_TOP)/final.def $(SPARE_TOP)/final.v: $(SPARE_TOP)/final.odb

# Stop unless the top is release 1.2's, and the partition that the flow built from rtl/ too.
$(SPARE_TOP)/checked: $(SPARE_TOP)/final.def $(LINK_FINAL).def
	@for entry in $(RELEASE_1_2_LINK_DEF_SHA1):$(LINK_FINAL).def $(RELEASE_1_2_TOP_DEF_SHA1):$(SPARE_TOP)/final.def; do \
	  expected=$${entry%%:*}; file=$${entry#*:}; actual=$$(sha1sum $$file | cut -d" " -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "make: $$file has sha1 $$actual, not release 1.2's $$expected" >&2; exit 1; fi; \
	  echo "release 1.2: $$file sha1 $$actual as released"; \
	done
	touch $@

.PHONY: check-release-1.2-layouts
check-release-1.2-layouts: $(SPARE_TOP)/checked

# release 1.2's top GDS, with the partition
$(SPARE_TOP)/final.gds: $(SPARE_TOP)/checked $(LINK_FINAL).gds $(REL_VIEWS)/jrx_link.lef flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(SPARE_TOP)/final.def -rd out=$@ -rd top=jrx_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(REL_VIEWS)/jrx_link.lef" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd blocks=$(LINK_FINAL).gds -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  2>&1 | tee $(SPARE_TOP)/logs/gds.log

# Release 1.3: a metal-only change of release 1.2's top on its spare cells. The first stage makes
# the connections, the second routes the changed nets in a scratch session with every other wire
# held, and the third splices them into the layout and checks it.
METAL_TOP := $(REL)/jrx_top
METAL_TOP_FLOW := eco/common.tcl eco/jrx_top/metal_common.tcl eco/jrx_top/metal_patch.tcl flow/jrx_top/config.tcl

$(METAL_TOP)/metal.odb: $(SPARE_TOP)/checked eco/jrx_top/metal.tcl $(METAL_TOP_FLOW)
	@mkdir -p $(METAL_TOP)/logs
	FLOW_INPUT=$(SPARE_TOP)/final FLOW_OUTPUT=$(METAL_TOP)/metal \
	  $(PNR_RUN) eco/jrx_top/metal.tcl 2>&1 | tee $(METAL_TOP)/logs/metal.log

$(METAL_TOP)/metal.def $(METAL_TOP)/metal_nets.txt: $(METAL_TOP)/metal.odb

$(METAL_TOP)/route.def: $(METAL_TOP)/metal.odb eco/jrx_top/metal_route.tcl $(METAL_TOP_FLOW)
	FLOW_INPUT=$(METAL_TOP)/metal FLOW_OUTPUT=$(METAL_TOP)/route \
	  $(PNR_RUN) eco/jrx_top/metal_route.tcl 2>&1 | tee $(METAL_TOP)/logs/route.log

$(METAL_TOP)/spliced.def: $(METAL_TOP)/route.def $(METAL_TOP)/metal.def scripts/eco/splice_nets.py
	python3 scripts/eco/splice_nets.py --connected $(METAL_TOP)/metal.def --routed $(METAL_TOP)/route.def \
	  --nets $(METAL_TOP)/metal_nets.txt --released $(SPARE_TOP)/final.def --out $@ 2>&1 | tee $(METAL_TOP)/logs/splice.log

$(METAL_TOP)/final.odb: $(METAL_TOP)/spliced.def eco/jrx_top/metal_final.tcl $(METAL_TOP_FLOW)
	$(SPARE_TOP_ENV) FLOW_INPUT=$(METAL_TOP)/spliced FLOW_OUTPUT=$(METAL_TOP)/final METAL_NETS=$(METAL_TOP)/metal_nets.txt \
	  $(PNR_RUN) eco/jrx_top/metal_final.tcl 2>&1 | tee $(METAL_TOP)/logs/final.log

$(METAL_TOP)/final.def $(METAL_TOP)/final.v: $(METAL_TOP)/final.odb

# GDS with the release 1.2 partition
$(METAL_TOP)/final.gds: $(METAL_TOP)/final.odb $(LINK_FINAL).gds $(REL_VIEWS)/jrx_link.lef flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(METAL_TOP)/final.def -rd out=$@ -rd top=jrx_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(REL_VIEWS)/jrx_link.lef" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd blocks=$(LINK_FINAL).gds -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  2>&1 | tee $(METAL_TOP)/logs/gds.log

release-top: $(METAL_TOP)/final.gds $(SPARE_TOP)/final.gds

# slack of the paths through the spare cells in use, in func at the slow and fast corners, on the
# sign-off command's parasitics of the top
METAL_PATH_SPEF_slow := slow_1p08V_125C
METAL_PATH_SPEF_fast := fast_1p32V_m40C
.PHONY: metal-paths
metal-paths: $(METAL_TOP)/final.v scripts/eco/new_paths.tcl eco/jrx_top/metal_used.txt
	$(foreach corner,slow fast,\
	  SLACK_LIBS="$(HANDOFF_LIBS_$(corner)) $(REL_VIEWS)/jrx_link_$(corner).lib" SLACK_NETLIST=$(METAL_TOP)/final.v \
	  SLACK_SPEF=$(SIGNOFF_TOP_SPEF_DIR)/$(METAL_PATH_SPEF_$(corner)).spef SLACK_SDC=$(jrx_top_SDC) SLACK_MODE=func \
	  SLACK_CELLS=eco/jrx_top/metal_used.txt SLACK_REPORT=$(METAL_TOP)/paths_$(corner).rpt \
	  $(HANDOFF_STA) scripts/eco/new_paths.tcl > $(METAL_TOP)/logs/paths_$(corner).log 2>&1 && \
	  sed 's/^/$(corner): /' $(METAL_TOP)/paths_$(corner).rpt;)

# picture of the routed top
picture-release-top: $(METAL_TOP)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(METAL_TOP)/route.png PICTURE_DEF=$(METAL_TOP)/final.def PICTURE_WIDTH=600 \
	  CELL_LEFS="$(CELL_LEFS) $(REL_VIEWS)/jrx_link.lef" $(OPENROAD) -no_init -no_splash -exit flow/common/save_picture.tcl
	convert $(METAL_TOP)/route.png -colors 64 PNG8:runs/jrx_top_route.png

# picture of the metal-only change: the spare cells in use and the new nets, cut to 64 colours
.PHONY: picture-metal
picture-metal: $(METAL_TOP)/final.odb eco/jrx_top/metal_picture.tcl eco/jrx_top/metal_used.txt
	QT_QPA_PLATFORM=offscreen PICTURE=$(METAL_TOP)/metal.png PICTURE_DEF=$(METAL_TOP)/final.def PICTURE_WIDTH=900 \
	  PICTURE_CELLS=eco/jrx_top/metal_used.txt CELL_LEFS="$(CELL_LEFS) $(REL_VIEWS)/jrx_link.lef" \
	  $(OPENROAD) -gui -no_init -no_splash -exit eco/jrx_top/metal_picture.tcl
	convert $(METAL_TOP)/metal.png -colors 64 PNG8:runs/jrx_top_metal.png

# pictures of both levels with their spare cells highlighted, cut to 64 colours
.PHONY: picture-spares
picture-spares: $(LINK_FINAL).odb $(METAL_TOP)/final.odb flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(LINK)/spares.png PICTURE_DEF=$(LINK_FINAL).def PICTURE_WIDTH=700 \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(METAL_TOP)/spares.png PICTURE_DEF=$(METAL_TOP)/final.def PICTURE_WIDTH=500 \
	  CELL_LEFS="$(CELL_LEFS) $(REL_VIEWS)/jrx_link.lef" $(OPENROAD) -gui -no_init -no_splash -exit flow/common/spare_picture.tcl
	convert $(LINK)/spares.png -colors 64 PNG8:runs/jrx_link_spares.png
	convert $(METAL_TOP)/spares.png -colors 64 PNG8:runs/jrx_top_spares.png

# Fallback: the whole flow at the top too, which is not the released layout
.PHONY: full-flow
full-flow: gds-link gds-top
