# Release 1.1: functional ECO of the routed partition

ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_LINK := $(ECO)/jrx_link
ECO_LINK_NETLIST := $(ECO_LINK)/synth/jrx_link.v

.PHONY: eco-source eco-synth

# Apply the patches to a copy of the RTL and the testbench, since release 1.0 keeps its own files.
$(ECO_SRC)/patch.sha1: $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES) FORCE
	$(hash_inputs)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.sha1
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) -i $(CURDIR)/$$patch; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied

eco-source: $(ECO_SRC)/applied

# synthesis of the patched RTL with the flow's own script and settings
$(ECO_LINK)/synth.sha1: $(ECO_SRC)/applied $(jrx_link_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@sha1sum $(ECO_RTL) $(jrx_link_SDC) $(SYNTH_SCRIPT) tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of eco synthesis changed"; fi

$(ECO_LINK_NETLIST): $(ECO_LINK)/synth.sha1
	@mkdir -p $(@D)
	$(jrx_link_ENV) DESIGN_NAME=jrx_link SYNTH_OUT=$(@D) SDC_FILE=$(jrx_link_SDC) RTL_FILES="$(ECO_RTL)" \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

eco-synth: $(ECO_LINK_NETLIST)

# The cones of the registers whose function changed, copied into the released layout's netlist
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

$(ECO_LINK)/patched.v: $(jrx_link_NETLIST) $(ECO_LINK_NETLIST) $(LINK_FINAL).odb eco/cone_patch.py
	python3 eco/cone_patch.py --released $(jrx_link_NETLIST) --changed $(ECO_LINK_NETLIST) \
	  --layout $(LINK_FINAL).v --liberty $(ECO_LIBERTY) --inserted "scan_out*" --out $@ --report $(ECO_LINK)/patched.rpt \
	  2>&1 | tee $(ECO_LINK)/patched.log

# ECO stages of the partition: the patch placed and routed, timing repaired on the sign-off
# parasitics, and the rows filled
ECO_STAGE_ENV = $(jrx_link_ENV) DESIGN_NAME=jrx_link SDC_FILE=$(jrx_link_SDC) EXTRACT_OPENROAD=$(OPENROAD) \
  EXTRACT_LEFS="$(HANDOFF_LEFS)" EXTRACT_RULES=$(EXTRACT_RULES) ECO_RELEASED=$(ECO_LINK)/patch_released.dict \
  ECO_HOOK=$(ECO_HOOK)
ECO_FLOW := $(jrx_link_FLOW) $(ECO_HOOK) eco/common.tcl flow/abstract/extract.tcl eco/jrx_link/config.tcl

$(ECO_LINK)/patch.odb: $(LINK_FINAL).odb $(ECO_LINK)/patched.v eco/jrx_link/patch.tcl $(ECO_FLOW)
	@mkdir -p $(ECO_LINK)/logs
	$(ECO_STAGE_ENV) FLOW_INPUT=$(LINK_FINAL).odb FLOW_OUTPUT=$(ECO_LINK)/patch ECO_NETLIST=$(ECO_LINK)/patched.v \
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

$(ECO_TOP)/final.def: $(TOP_FINAL).odb
	@mkdir -p $(@D)/logs
	cp $(TOP_FINAL).def $@

$(ECO_TOP)/final.v: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL).v $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_LINK)/final.gds $(ECO_VIEWS)/jrx_link.lef flow/common/stream_gds.py
	$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd layout_def=$(ECO_TOP)/final.def -rd out=$@ -rd top=jrx_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_VIEWS)/jrx_link.lef" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd blocks=$(ECO_LINK)/final.gds -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  2>&1 | tee $(ECO_TOP)/logs/gds.log

.PHONY: eco-top
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v

# picture of the patch area, with the new cells highlighted
picture-eco-link: $(ECO_LINK)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(ECO_LINK)/patch.png PICTURE_DEF=$(ECO_LINK)/final.def \
	  $(OPENROAD) -gui -no_init -no_splash -exit eco/patch_picture.tcl
	convert $(ECO_LINK)/patch.png -colors 64 PNG8:runs/jrx_link_eco_patch.png
