# Power of the compact engine against the released engine, from their sign-off runs

# The rules below must not become the Makefile's default goal.
power_default_goal := $(.DEFAULT_GOAL)

POWER_RELEASED_RUN ?= build/signoff/erg_engine
POWER_COMPACT_RUN ?= build/signoff/erg_engine_compact
POWER_REPORT = build/power-compare.txt
POWER_DAMAGED_DIR = build/power-compare
POWER_COMPARE = python3 flow/power_by_module.py $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --record runs/signoff.csv

# A damaged run links to the released run's files, except for its instances.tsv.
# $(1) is the damaged run's folder.
define power_damaged_run
	rm -rf $(1) && mkdir -p $(1)/power
	ln -s $(abspath $(POWER_RELEASED_RUN))/report.json $(1)/report.json
	ln -s $(abspath $(POWER_RELEASED_RUN))/activity $(1)/activity
	ln -s $(abspath $(POWER_RELEASED_RUN))/layout $(1)/layout
	ln -s $(abspath $(POWER_RELEASED_RUN))/power/clocks.log $(1)/power/clocks.log
	ln -s $(abspath $(POWER_RELEASED_RUN))/power/power.log $(1)/power/power.log
	ln -s $(abspath $(POWER_RELEASED_RUN))/power/unannotated.txt $(1)/power/unannotated.txt
endef

.PHONY: power-compare test-power-compare
power-compare: test-power-compare
	$(POWER_COMPARE) $(POWER_RELEASED_RUN) $(POWER_COMPACT_RUN) > $(POWER_REPORT)
	sed -n '/^Power by component/,/^Power by module, indices/p' $(POWER_REPORT)

# The comparison must fail on a row that lost a field, and on a row whose
# power was doubled, which leaves the row whole but the run's sum off the
# report's figures.
test-power-compare:
	$(call power_damaged_run,$(POWER_DAMAGED_DIR)/short_row)
	awk -F '\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' $(POWER_RELEASED_RUN)/power/instances.tsv \
	  > $(POWER_DAMAGED_DIR)/short_row/power/instances.tsv
	! $(POWER_COMPARE) $(POWER_DAMAGED_DIR)/short_row $(POWER_COMPACT_RUN) > $(POWER_DAMAGED_DIR)/short_row.log 2>&1
	grep "^FAIL: .*instances.tsv:1000: unparsed row" $(POWER_DAMAGED_DIR)/short_row.log
	$(call power_damaged_run,$(POWER_DAMAGED_DIR)/doubled_row)
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g '$$1 == "u_bank_a0.u_ram" { for (i = 3; i <= 6; i++) $$i = 2 * $$i } { print }' \
	  $(POWER_RELEASED_RUN)/power/instances.tsv > $(POWER_DAMAGED_DIR)/doubled_row/power/instances.tsv
	! $(POWER_COMPARE) $(POWER_DAMAGED_DIR)/doubled_row $(POWER_COMPACT_RUN) > $(POWER_DAMAGED_DIR)/doubled_row.log 2>&1
	grep "^FAIL: .*the rows sum to .* mW, and report.json .* is " $(POWER_DAMAGED_DIR)/doubled_row.log

.DEFAULT_GOAL := $(power_default_goal)
