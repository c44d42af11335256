# Release 1.1: functional ECO of the routed partition

ECO_LINK := $(ECO)/jrx_link
ECO_LINK_NETLIST := $(ECO_LINK)/synth/jrx_link.v

# Release 1.0, the ECO's start, is built from the release commit's own files by that commit's own
# make, in a tree of its own under the build folder. Its flow repeats exactly only at the thread
# count of the release run, and its DEF files must match that run's before the ECO reads them.
# The record of the release run gives the first eight digits of each sum.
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

.PHONY: release-1.0 eco-synth

# Take the release commit's files out of the history.
$(R10)/extracted:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || { \
	  echo "make: release 1.0 (commit $(RELEASE_1_0)) is not in this repository's history, so the ECO's start cannot be built; clone the repository with its full history" >&2; exit 1; }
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
	    echo "make: $$file has sha1 $$actual, not release 1.0's $$expected; the ECO's start differs from the release" >&2; exit 1; fi; \
	  echo "release 1.0: $$file sha1 $$actual as released"; \
	done
	touch $@

$(R10_LINK_NETLIST) $(R10_LINK_FINAL).odb $(R10_LINK_FINAL).def $(R10_LINK_FINAL).v $(R10_TOP_FINAL).odb \
  $(R10_TOP_FINAL).def $(R10_TOP_FINAL).v $(R10_TOP_SYNTH) $(R10_TOP_TAPS): $(R10)/checked

release-1.0: $(R10)/checked

# synthesis of the release 1.1 RTL with the flow's own script and settings
$(ECO_LINK)/synth.sha1: $(RTL) $(jrx_link_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(hash_inputs)

$(ECO_LINK_NETLIST): $(ECO_LINK)/synth.sha1
	@mkdir -p $(@D)
	$(jrx_link_ENV) DESIGN_NAME=jrx_link SYNTH_OUT=$(@D) SDC_FILE=$(jrx_link_SDC) RTL_FILES="$(RTL)" \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

eco-synth: $(ECO_LINK_NETLIST)

# The cones of the registers whose function changed, copied into the released layout's netlist
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

$(ECO_LINK)/patched.v: $(R10_LINK_NETLIST) $(ECO_LINK_NETLIST) $(R10_LINK_FINAL).v eco/cone_patch.py
	python3 eco/cone_patch.py --released $(R10_LINK_NETLIST) --changed $(ECO_LINK_NETLIST) \
	  --layout $(R10_LINK_FINAL).v --liberty $(ECO_LIBERTY) --inserted "scan_out*" --out $@ --report $(ECO_LINK)/patched.rpt \
	  2>&1 | tee $(ECO_LINK)/patched.log

# ECO stages of the partition: the patch placed and routed, timing repaired on the sign-off
# parasitics, and the rows filled
ECO_STAGE_ENV = $(jrx_link_ENV) DESIGN_NAME=jrx_link SDC_FILE=$(jrx_link_SDC) EXTRACT_OPENROAD=$(OPENROAD) \
  EXTRACT_LEFS="$(HANDOFF_LEFS)" EXTRACT_RULES=$(EXTRACT_RULES) ECO_RELEASED=$(ECO_LINK)/patch_released.dict \
  ECO_HOOK=$(ECO_HOOK)
ECO_FLOW := $(jrx_link_FLOW) $(ECO_HOOK) eco/common.tcl eco/scan.tcl flow/abstract/extract.tcl eco/jrx_link/config.tcl

$(ECO_LINK)/patch.odb: $(R10_LINK_FINAL).odb $(ECO_LINK)/patched.v eco/jrx_link/patch.tcl $(ECO_FLOW)
	@mkdir -p $(ECO_LINK)/logs
	$(ECO_STAGE_ENV) FLOW_INPUT=$(R10_LINK_FINAL).odb FLOW_OUTPUT=$(ECO_LINK)/patch ECO_NETLIST=$(ECO_LINK)/patched.v \
	  $(PNR_RUN) eco/jrx_link/patch.tcl 2>&1 | tee $(ECO_LINK)/logs/patch.log

$(ECO_LINK)/repair.odb: $(ECO_LINK)/patch.odb eco/jrx_link/repair.tcl $(ECO_FLOW)
	$(ECO_STAGE_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$(ECO_LINK)/repair \
	  $(PNR_RUN) eco/jrx_link/repair.tcl 2>&1 | tee $(ECO_LINK)/logs/repair.log

$(ECO_LINK)/final.odb: $(ECO_LINK)/repair.odb eco/jrx_link/final.tcl $(ECO_FLOW)
	$(ECO_STAGE_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$(ECO_LINK)/final \
	  $(PNR_RUN) eco/jrx_link/final.tcl 2>&1 | tee $(ECO_LINK)/logs/final.log

$(ECO_LINK)/final.gds: $(ECO_LINK)/final.odb flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(ECO_LINK)/final.def -rd out=$@ -rd top=jrx_link \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  -rd allow_empty='$(GDS_EMPTY_CELLS)' 2>&1 | tee $(ECO_LINK)/logs/gds.log

.PHONY: eco-link
eco-link: $(ECO_LINK)/final.gds

# The top keeps its released layout: its DEF and netlist are those of release 1.0, and its GDS
# takes in the changed partition's layout.
ECO_TOP := $(ECO)/jrx_top

$(ECO_TOP)/final.def: $(R10_TOP_FINAL).def
	@mkdir -p $(@D)/logs
	cp $< $@

$(ECO_TOP)/final.v: $(R10_TOP_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_LINK)/final.gds $(ECO_VIEWS)/jrx_link.lef flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(ECO_TOP)/final.def -rd out=$@ -rd top=jrx_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_VIEWS)/jrx_link.lef" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd blocks=$(ECO_LINK)/final.gds -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  2>&1 | tee $(ECO_TOP)/logs/gds.log

.PHONY: eco-top check-top-unchanged
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v

# The sign-off command refuses a [frozen] table whose start is the final layout itself, so this
# step stands in for it at the top: it stops unless the top's DEF and netlist are release 1.0's.
check-top-unchanged: $(ECO_TOP)/final.def $(ECO_TOP)/final.v
	scripts/eco/check_unchanged.sh $(R10_TOP_FINAL).def $(ECO_TOP)/final.def $(R10_TOP_FINAL).v $(ECO_TOP)/final.v \
	  2>&1 | tee $(ECO_TOP)/unchanged.rpt

# picture of the patch area, with the new cells highlighted
picture-eco-link: $(ECO_LINK)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(ECO_LINK)/patch.png PICTURE_DEF=$(ECO_LINK)/final.def \
	  $(OPENROAD) -gui -no_init -no_splash -exit eco/patch_picture.tcl
	convert $(ECO_LINK)/patch.png -colors 64 PNG8:runs/jrx_link_eco_patch.png

# Fallback: the whole flow on the release 1.1 RTL, which is not the released layout
.PHONY: full-flow
full-flow: gds-link gds-top
