# The compact engine and its top, in build folders of their own

# The rules below must not become the Makefile's default goal.
compact_default_goal := $(.DEFAULT_GOAL)

COMPACT_ENGINE_MAKE = $(MAKE) LEVEL=erg_engine VARIANT=compact BUILD_DIR=build/erg_engine_compact RTL_FILES="$(COMPACT_RTL_FILES)"
COMPACT_TOP_MAKE = $(MAKE) LEVEL=houlton_erg VARIANT=compact BUILD_DIR=build/houlton_erg_compact RTL_FILES="$(COMPACT_RTL_FILES)"
COMPACT_FLAT = FLAT_DIR=build/flat_compact FLAT_ENGINE_DIR=build/erg_engine_compact FLAT_TOP_DIR=build/houlton_erg_compact

.PHONY: compact-layouts compact-checks compact-benches compact-flat-timing

# both levels to GDS, the engine's views from its routed layout
compact-layouts:
	$(COMPACT_ENGINE_MAKE) gds views
	$(COMPACT_TOP_MAKE) gds

# the project's checks of the released levels, on the compact layouts
compact-checks:
	python3 flow/update_power_sources.py --check build/houlton_erg_compact/5_final.def signoff/houlton_erg_compact.toml
	$(COMPACT_ENGINE_MAKE) CHECK_STAGE=5_final check-spares check-targets check-vt
	$(COMPACT_TOP_MAKE) CHECK_STAGE=5_final check-spares check-targets check-vt check-channels test-lockup-check
	$(COMPACT_ENGINE_MAKE) SCAN_STAGE=5_final scan-shift
	$(COMPACT_TOP_MAKE) SCAN_STAGE=5_final SCAN_ENGINE_DIR=build/erg_engine_compact scan-shift

compact-flat-timing:
	$(MAKE) $(COMPACT_FLAT) flat-timing

# The lint and the overrun proof of the released RTL, on the compact files.
# The proof's copy black-boxes the compact datapath modules in place of the
# released ones, and reads the modules that they instantiate.
COMPACT_LINT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/houlton_erg_compact.json"))["files"]))')
COMPACT_OVERRUN_DIR = build/formal-compact/overrun
.PHONY: compact-lint compact-overrun-proof
compact-lint:
	$(MAKE) --no-print-directory LINT_DIR=build/lint-compact LINT_FILES="$(COMPACT_LINT_FILES)" test-lint

compact-overrun-proof:
	rm -rf $(COMPACT_OVERRUN_DIR) && mkdir -p $(COMPACT_OVERRUN_DIR)
	sed -E -e 's#^rtl/erg_(bfly4|target_pass|twiddle)\.sv$$#rtl/compact/erg_\1_shared.sv#' \
	  -e 's#^rtl/erg_engine\.sv$$#rtl/compact/erg_engine.sv#' \
	  -e 's/\b(erg_bfly4|erg_target_pass|erg_twiddle)(\.sv)?\b/\1_shared\2/g' \
	  -e 's#^rtl/compact/erg_bfly4_shared\.sv$$#&\nrtl/compact/erg_cmul_shared.sv\nrtl/compact/erg_twiddle_lookup.sv#' \
	  -e 's# erg_bfly4_shared\.sv # erg_bfly4_shared.sv erg_cmul_shared.sv erg_twiddle_lookup.sv #' \
	  formal/overrun.sby > $(COMPACT_OVERRUN_DIR)/overrun.sby
	grep -q "^rtl/compact/erg_engine.sv$$" $(COMPACT_OVERRUN_DIR)/overrun.sby
	grep -q "blackboxed-module erg_bfly4_shared" $(COMPACT_OVERRUN_DIR)/overrun.sby
	$(PINNED) sby -f -d $(COMPACT_OVERRUN_DIR)/run $(COMPACT_OVERRUN_DIR)/overrun.sby > $(COMPACT_OVERRUN_DIR)/overrun.log 2>&1 \
	  || { tail -n 20 $(COMPACT_OVERRUN_DIR)/overrun.log; exit 1; }
	grep "DONE (PASS, rc=0)" $(COMPACT_OVERRUN_DIR)/overrun.log

# Every bench run of the top and of the engine at both core periods, as the
# released levels take them, the four-state run, the clock-gate faults, the
# lint and the overrun proof on the compact files, and the proofs of the
# shared arithmetic.
COMPACT_BENCH_PERIODS = 0.943 0.870
compact-benches:
	status=0; \
	for period in $(COMPACT_BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory BENCH_PERIOD_NS=$$period COMPACT_BENCH_LOG_DIR=build/bench-compact/period-$$period \
	    bench-compact bench-engine-compact || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck-compact || status=1; \
	$(MAKE) --no-print-directory gate-mutants-compact || status=1; \
	$(MAKE) --no-print-directory compact-lint || status=1; \
	$(MAKE) --no-print-directory compact-overrun-proof || status=1; \
	$(MAKE) --no-print-directory compact-proofs || status=1; \
	exit $$status

.DEFAULT_GOAL := $(compact_default_goal)
