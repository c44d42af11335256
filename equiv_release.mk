# Equivalence of release 1.4's RTL with release 1.3's

# Release 1.3's RTL is taken from its commit (release.mk). Each changed module of release 1.4 is
# synthesized, and that netlist is compared with both releases' RTL.
EQUIV_RELEASE := $(BUILD)/equiv_release

.PHONY: equiv-release equiv-release-bad

$(EQUIV_RELEASE)/rtl-1.3/extracted:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_1_3) rtl | tar -x --strip-components=1 -C $(@D)
	touch $@

# every changed module, or one with EQUIV_MODULE=name (none judges the kept runs)
equiv-release: $(EQUIV_RELEASE)/rtl-1.3/extracted
	$(EQUIV_RELEASE_RUN) tools/equiv_release_all.sh $(EQUIV_RELEASE) $(EQUIV_RELEASE)/rtl-1.3 rtl $(EQUIV_MODULE)

# a narrowed clock gate, which the check must find
equiv-release-bad: $(EQUIV_RELEASE)/rtl-1.3/extracted
	$(EQUIV_RELEASE_RUN) tools/equiv_release_bad.sh $(EQUIV_RELEASE)/bad $(EQUIV_RELEASE)/rtl-1.3 rtl
