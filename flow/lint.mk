# RTL lint of both levels

# The rules below must not become the Makefile's default goal.
lint_default_goal := $(.DEFAULT_GOAL)

LINT_DIR ?= build/lint
LINT_LEVELS = houlton_erg erg_engine
LINT_WAIVERS = flow/lint.vlt
LINT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/houlton_erg.json"))["files"]))')
LINT_CELLS = $(addprefix -v tb/models/,fakeram7_256x34.v ICGx1_ASAP7_75t_R.v DLLx1_ASAP7_75t_R.v)

# Every warning fails unless flow/lint.vlt lists it with its reason.
# $(1) is the log folder, $(2) the RTL files.
define lint_levels
	@mkdir -p $(1)
	@status=0; \
	for level in $(LINT_LEVELS); do \
	  verilator --lint-only -Wall --top-module $$level $(LINT_WAIVERS) $(2) $(LINT_CELLS) \
	    > $(1)/$$level.log 2>&1 || status=1; \
	  grep '^%' $(1)/$$level.log; \
	  echo "lint $$level: $$(grep -c '^%Warning' $(1)/$$level.log) warnings not listed"; \
	done; \
	exit $$status
endef

.PHONY: lint lint-damaged test-lint
lint:
	$(call lint_levels,$(LINT_DIR),$(LINT_FILES))

# The lint must fail on a copy of the crossbar whose bank select takes the
# whole load index.
LINT_DAMAGED_DIR = $(LINT_DIR)/damaged
LINT_DAMAGED_FILES = $(patsubst rtl/erg_xbar.sv,$(LINT_DAMAGED_DIR)/erg_xbar.sv,$(LINT_FILES))
$(LINT_DAMAGED_DIR)/erg_xbar.sv: rtl/erg_xbar.sv
	mkdir -p $(dir $@)
	sed 's/assign load_bank = digit_sum(load_index);/assign load_bank = load_index;/' $< > $@
	! cmp -s $< $@

lint-damaged: $(LINT_DAMAGED_DIR)/erg_xbar.sv
	$(call lint_levels,$(LINT_DAMAGED_DIR),$(LINT_DAMAGED_FILES))

test-lint: $(LINT_DAMAGED_DIR)/erg_xbar.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LINT_DIR=$(LINT_DIR) lint-damaged
	for level in $(LINT_LEVELS); do \
	  grep -q "^%Warning-WIDTHTRUNC: $(LINT_DAMAGED_DIR)/erg_xbar.sv:.*'load_index'" $(LINT_DAMAGED_DIR)/$$level.log || exit 1; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LINT_DIR=$(LINT_DIR) lint

.DEFAULT_GOAL := $(lint_default_goal)
