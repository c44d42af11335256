# Earlier releases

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

.PHONY: release-1.0 release-1.1 check-top-unchanged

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

.PHONY: release-1.2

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

# Release 1.3 is built the same way from its commit, whose make takes release 1.0 from the
# history, places the top's spare cells on it and changes the top in metal only. Release 1.4 keeps
# release 1.3's ports, pins, pin order and outline at both levels, which the sign-off command's
# frozen check compares with these DEF files.
RELEASE_1_3 := d03bfa2182a3694f8420925708e745424aba5ba8
RELEASE_1_3_THREADS := 4
RELEASE_1_3_LINK_DEF_SHA1 := f69d40adf7839a585fd6c7d6aada18705d3f6aa3
RELEASE_1_3_TOP_DEF_SHA1 := 14405c43dd5e4623df0f57e65d776fd5e0a91438
R13 := $(BUILD)/release-1.3
R13_TREE := $(R13)/tree
R13_LINK_DEF := $(R13_TREE)/build/jrx_link/final.def
R13_TOP_DEF := $(R13_TREE)/build/release/jrx_top/final.def

.PHONY: release-1.3

$(R13)/extracted:
	@git cat-file -e $(RELEASE_1_3)^{commit} 2>/dev/null || { \
	  echo "make: release 1.3 (commit $(RELEASE_1_3)) is not in this repository's history, so it cannot be built; clone the repository with its full history" >&2; exit 1; }
	rm -rf $(R13_TREE)
	mkdir -p $(R13_TREE)
	git archive $(RELEASE_1_3) | tar -x -C $(R13_TREE)
	touch $@

$(R13)/built: $(R13)/extracted
	GIT_DIR=$(GIT_HISTORY) $(MAKE) -C $(R13_TREE) MAKEOVERRIDES= gds-link release-top THREADS=$(RELEASE_1_3_THREADS) \
	  2>&1 | tee $(R13)/build.log
	touch $@

$(R13)/checked: $(R13)/built
	@for entry in $(RELEASE_1_3_LINK_DEF_SHA1):$(R13_LINK_DEF) $(RELEASE_1_3_TOP_DEF_SHA1):$(R13_TOP_DEF); do \
	  expected=$${entry%%:*}; file=$${entry#*:}; actual=$$(sha1sum $$file | cut -d" " -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "make: $$file has sha1 $$actual, not release 1.3's $$expected; the build differs from the release" >&2; exit 1; fi; \
	  echo "release 1.3: $$file sha1 $$actual as released"; \
	done
	touch $@

$(R13_LINK_DEF) $(R13_TOP_DEF): | $(R13)/checked

release-1.3: $(R13)/checked

# Release 1.4 is built the same way from its commit. Both final DEF files come from the two route
# targets of its make, which need none of the GDS files, hand-off views, sign-off or release 1.3
# build that its sign-off target adds.
RELEASE_1_4 := 4e33fec1d7a6b9e4b8fefb91eb9c19c48b275d9a
RELEASE_1_4_THREADS := 4
RELEASE_1_4_LINK_DEF_SHA1 := 31857779003451bf79ee0e24ede21aca50338654
RELEASE_1_4_TOP_DEF_SHA1 := 3addd7d43d8fac9fe99b3a384e059bb2621273cf
R14 := $(BUILD)/release-1.4
R14_TREE := $(R14)/tree
R14_LINK_DEF := $(R14_TREE)/build/jrx_link/final.def
R14_TOP_DEF := $(R14_TREE)/build/jrx_top/final.def

.PHONY: release-1.4

# extract the release commit
$(R14)/extracted:
	@git cat-file -e $(RELEASE_1_4)^{commit} 2>/dev/null || { \
	  echo "make: release 1.4 (commit $(RELEASE_1_4)) is not in this repository's history, so it cannot be built; clone the repository with its full history" >&2; exit 1; }
	rm -rf $(R14_TREE)
	mkdir -p $(R14_TREE)
	git archive $(RELEASE_1_4) | tar -x -C $(R14_TREE)
	touch $@

# route both levels
$(R14)/built: $(R14)/extracted
	GIT_DIR=$(GIT_HISTORY) $(MAKE) -C $(R14_TREE) MAKEOVERRIDES= route-link route-top THREADS=$(RELEASE_1_4_THREADS) \
	  2>&1 | tee $(R14)/build.log
	touch $@

# compare both DEF files with the release run
$(R14)/checked: $(R14)/built
	@for entry in $(RELEASE_1_4_LINK_DEF_SHA1):$(R14_LINK_DEF) $(RELEASE_1_4_TOP_DEF_SHA1):$(R14_TOP_DEF); do \
	  expected=$${entry%%:*}; file=$${entry#*:}; actual=$$(sha1sum $$file | cut -d" " -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "make: $$file has sha1 $$actual, not release 1.4's $$expected; the build differs from the release" >&2; exit 1; fi; \
	  echo "release 1.4: $$file sha1 $$actual as released"; \
	done
	touch $@

# keep the release's DEF files behind their check
$(R14_LINK_DEF) $(R14_TOP_DEF): | $(R14)/checked

release-1.4: $(R14)/checked

# pictures of both levels with their spare cells highlighted, cut to 64 colours
.PHONY: picture-spares
picture-spares: $(LINK_FINAL).odb $(TOP_FINAL).odb flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(LINK)/spares.png PICTURE_DEF=$(LINK_FINAL).def PICTURE_WIDTH=700 \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(TOP)/spares.png PICTURE_DEF=$(TOP_FINAL).def PICTURE_WIDTH=500 \
	  CELL_LEFS="$(CELL_LEFS) $(PARTITION_LEF)" $(OPENROAD) -gui -no_init -no_splash -exit flow/common/spare_picture.tcl
	convert $(LINK)/spares.png -colors 64 PNG8:runs/jrx_link_spares.png
	convert $(TOP)/spares.png -colors 64 PNG8:runs/jrx_top_spares.png
