# Continuous integration

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function-top ci-function-link ci-early-link ci-early-top

# testbench, design description and mutants at each level
ci-function-top:
	@mkdir -p $(CI_DIR)
	signoff run signoff/jrx_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_function

ci-function-link:
	@mkdir -p $(CI_DIR)
	signoff run signoff/jrx_link.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/link_function

# constraints and taps before routing
ci-early-link: $(LINK_PLACED).odb
	signoff run signoff/jrx_link.toml --early $(LINK_PLACED).def --out $(CI_DIR)/link_early

ci-early-top:
	$(MAKE) abstract
	$(MAKE) $(TOP_PLACED).odb
	signoff run signoff/jrx_top.toml --early $(TOP_PLACED).def --out $(CI_DIR)/top_early

ci:
	scripts/ci.sh
