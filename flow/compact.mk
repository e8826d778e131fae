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
	$(call limited_sby,$(OVERRUN_TIME_LIMIT),$(COMPACT_OVERRUN_DIR)/overrun.log,-d $(COMPACT_OVERRUN_DIR)/run $(COMPACT_OVERRUN_DIR)/overrun.sby); \
	  test $$sby_status -eq 0 || { tail -n 20 $(COMPACT_OVERRUN_DIR)/overrun.log; exit 1; }
	grep "DONE (PASS, rc=0)" $(COMPACT_OVERRUN_DIR)/overrun.log

# Every bench run of the top and of the engine at both core periods, as the
# released levels take them, the four-state run, the clock-gate faults and
# the lint on the compact files; compact-benches adds the overrun proof and
# the proofs of the shared arithmetic, which make signoff runs ahead of the
# rest.
COMPACT_BENCH_PERIODS = 0.943 0.870
.PHONY: compact-bench-runs
compact-bench-runs:
	status=0; \
	for period in $(COMPACT_BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory BENCH_PERIOD_NS=$$period COMPACT_BENCH_LOG_DIR=build/bench-compact/period-$$period \
	    bench-compact bench-engine-compact || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck-compact || status=1; \
	$(MAKE) --no-print-directory gate-mutants-compact || status=1; \
	$(MAKE) --no-print-directory gate-checks-compact-negative || status=1; \
	$(MAKE) --no-print-directory compact-lint || status=1; \
	exit $$status

compact-benches:
	status=0; \
	$(MAKE) --no-print-directory compact-bench-runs || status=1; \
	$(MAKE) --no-print-directory compact-overrun-proof || status=1; \
	$(MAKE) --no-print-directory compact-proofs || status=1; \
	exit $$status

# Revision B0 of the compact engine: the released ECO scripts on the compact
# A0 databases, in build folders of their own. Its patched RTL is a copy of
# its own, with the released patches and the compact engine's own hunk, which
# carries the clip flag in the compact engine's top module.
COMPACT_B0_RTL_DIR = build/b0-compact
COMPACT_B0_PATCHES = eco/erg_engine_b0.patch eco/houlton_erg_b0.patch eco/erg_engine_compact_b0.patch
COMPACT_B0 = RTL_FILES="$(COMPACT_RTL_FILES)" B0_RTL_DIR=$(COMPACT_B0_RTL_DIR) B0_PATCHES="$(COMPACT_B0_PATCHES)"
COMPACT_B0_ENGINE_MAKE = $(MAKE) LEVEL=erg_engine VARIANT=compact BUILD_DIR=build/erg_engine_compact_b0 \
                         A0_DIR=build/erg_engine_compact $(COMPACT_B0)
COMPACT_B0_TOP_MAKE = $(MAKE) LEVEL=houlton_erg VARIANT=compact BUILD_DIR=build/houlton_erg_compact_b0 \
                      A0_DIR=build/houlton_erg_compact $(COMPACT_B0) \
                      ENGINE_VIEWS=build/erg_engine_compact_b0/views ENGINE_GDS=build/erg_engine_compact_b0/7_eco_b0.gds
COMPACT_B0_FLAT = FLAT_DIR=build/flat_compact_b0 FLAT_STAGE=7_eco_b0 \
                  FLAT_ENGINE_DIR=build/erg_engine_compact_b0 FLAT_TOP_DIR=build/houlton_erg_compact_b0

.PHONY: compact-b0-layouts compact-b0-checks compact-b0-benches compact-b0-flat-timing compact-b0-hunk-test

# both levels by ECO, the base layers against the compact A0, the engine's
# views from its ECO database, and the proofs of both netlists against the
# derivative's patched RTL
compact-b0-layouts:
	$(COMPACT_B0_ENGINE_MAKE) b0-eco b0-gds b0-base-layers
	$(COMPACT_B0_ENGINE_MAKE) VIEW_STAGE=7_eco_b0 views
	$(COMPACT_B0_TOP_MAKE) b0-eco b0-gds b0-base-layers
	$(COMPACT_B0_ENGINE_MAKE) b0-equiv
	$(COMPACT_B0_TOP_MAKE) b0-equiv

# B0's project checks on the compact B0 layouts. The chains' lengths come
# from the compact A0 placement logs.
compact-b0-checks:
	python3 flow/update_power_sources.py --check build/houlton_erg_compact_b0/7_eco_b0.def signoff/houlton_erg_compact_b0.toml
	$(COMPACT_B0_ENGINE_MAKE) CHECK_STAGE=7_eco_b0 check-spares test-spare-budget check-targets check-vt
	$(COMPACT_B0_TOP_MAKE) CHECK_STAGE=7_eco_b0 check-spares check-targets check-vt check-channels test-lockup-check
	$(COMPACT_B0_ENGINE_MAKE) SCAN_STAGE=7_eco_b0 SCAN_LOG_DIR=build/erg_engine_compact/logs scan-shift
	$(COMPACT_B0_TOP_MAKE) SCAN_STAGE=7_eco_b0 SCAN_LOG_DIR=build/houlton_erg_compact/logs \
	  SCAN_ENGINE_DIR=build/erg_engine_compact_b0 SCAN_ENGINE_LOG_DIR=build/erg_engine_compact/logs scan-shift

# Every bench run that make signoff makes for B0 (the top's twenty and the
# engine's twelve, in both simulators at both core periods, the ring-node
# fault and the four-state run), on the derivative's patched RTL, with the
# compact clock-enable checks in place of the released ones.
COMPACT_B0_BENCH = BENCH_DIR=build/bench-compact-b0 B0_RTL_DIR=$(COMPACT_B0_RTL_DIR) B0_PATCHES="$(COMPACT_B0_PATCHES)" \
                   BENCH_FILE_LIST=tb/houlton_erg_compact.f ENGINE_BENCH_FILE_LIST=tb/erg_engine_compact.f \
                   BENCH_CHECKS=tb/erg_gate_checks_compact.sv
compact-b0-benches:
	status=0; \
	for period in $(COMPACT_BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory $(COMPACT_B0_BENCH) BENCH_PERIOD_NS=$$period BENCH_LOG_DIR=build/bench-compact-b0/period-$$period \
	    bench-b0 bench-engine-b0 || status=1; \
	done; \
	$(MAKE) --no-print-directory $(COMPACT_B0_BENCH) b0-node-fault || status=1; \
	$(MAKE) --no-print-directory $(COMPACT_B0_BENCH) xcheck-b0 || status=1; \
	exit $$status

compact-b0-flat-timing:
	$(MAKE) $(COMPACT_B0_FLAT) flat-timing

# On a patched copy that lacks the compact hunk, the status block's clip
# input is left open: B0's clip run must fail there, and the proof of the
# compact B0 engine's netlist against that copy must not pass. The
# equivalence checker takes the open input as free, so it cannot prove
# the difference either, and ends without a verdict.
COMPACT_B0_HUNK_DIR = build/erg_engine_compact_b0/without-compact-hunk
COMPACT_B0_HUNK_COPY = $(COMPACT_B0_HUNK_DIR)/copy
COMPACT_B0_HUNK_MAKE = $(MAKE) --no-print-directory LEVEL=erg_engine VARIANT=compact BUILD_DIR=$(COMPACT_B0_HUNK_DIR)/build \
                       RTL_FILES="$(addprefix $(COMPACT_B0_HUNK_COPY)/,$(COMPACT_RTL_FILES))" B0_RTL_DIR=$(COMPACT_B0_HUNK_COPY)
compact-b0-hunk-test: $(COMPACT_B0_HUNK_COPY)/copied
	$(MAKE) --no-print-directory COMPACT_HUNK_COPY=$(COMPACT_B0_HUNK_COPY) clip-run-without-compact-hunk
	rm -rf $(COMPACT_B0_HUNK_DIR)/build
	$(COMPACT_B0_HUNK_MAKE) synth
	! $(COMPACT_B0_HUNK_MAKE) EQUIV_NETLIST=build/erg_engine_compact_b0/7_eco_b0.proof.v compact-b0-hunk-proof \
	  > $(COMPACT_B0_HUNK_DIR)/proof.log 2>&1
	grep "Verdict" $(COMPACT_B0_HUNK_DIR)/proof.log | sed 's/^.*Verdict/Verdict/' | cut -c 1-120
	grep -q "^equivalence: FAIL" $(COMPACT_B0_HUNK_DIR)/proof.log
# The Makefile sets COMPACT_RTL_FILES after reading this file, so the copy
# follows every RTL file by name.
$(COMPACT_B0_HUNK_COPY)/copied: $(COMPACT_B0_PATCHES) $(wildcard rtl/*.sv rtl/compact/*.sv)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp -r rtl $(dir $@)
	for patch in $(filter-out eco/erg_engine_compact_b0.patch,$(COMPACT_B0_PATCHES)); do patch -p1 -d $(dir $@) < $$patch || exit 1; done
	grep -q clip_event $(dir $@)rtl/erg_status.sv
	! grep -q clip_event $(dir $@)rtl/compact/erg_engine.sv
	touch $@
.PHONY: compact-b0-hunk-proof
compact-b0-hunk-proof:
	RTL_FILES="$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))" $(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD_DIR)/equiv

# Copies of the compact RTL, A0's and B0's (with B0's patches), whose
# kernel clamp gives all ones (-1) for a sum above the range, in place of
# the largest positive value. The sed must change that one line of each
# copy. kernel-clip-run-on-fault then runs kernel_clip on both.
COMPACT_KERNEL_FAULT_DIR = build/bench-compact/kernel-clamp-fault
COMPACT_KERNEL_FAULT_SED = /kernel_clamp(kernel_rounded_t value)/,/endfunction/s/{(DATA_W - 1)\({1.b1}}\)/{(DATA_W - 0)\1/

.PHONY: compact-kernel-clamp-fault
compact-kernel-clamp-fault: $(COMPACT_KERNEL_FAULT_DIR)/copied
	$(MAKE) --no-print-directory KERNEL_FAULT_DIR=$(COMPACT_KERNEL_FAULT_DIR) kernel-clip-run-on-fault

$(COMPACT_KERNEL_FAULT_DIR)/copied: $(COMPACT_B0_PATCHES) $(wildcard rtl/*.sv rtl/compact/*.sv) tb/houlton_erg_compact.f
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	for revision in a0 b0; do \
	  copy=$(dir $@)$$revision; mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	  if [ $$revision = b0 ]; then \
	    for patch in $(COMPACT_B0_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done; \
	  fi; \
	  cp $$copy/rtl/compact/erg_bfly4_shared.sv $$copy/erg_bfly4_shared.sv.before; \
	  sed -i '$(COMPACT_KERNEL_FAULT_SED)' $$copy/rtl/compact/erg_bfly4_shared.sv; \
	  changed=$$(diff $$copy/erg_bfly4_shared.sv.before $$copy/rtl/compact/erg_bfly4_shared.sv | grep -c '^>'); \
	  diff $$copy/erg_bfly4_shared.sv.before $$copy/rtl/compact/erg_bfly4_shared.sv | sed "s/^/$$revision: /"; \
	  test $$changed -eq 1 || { echo "FAIL: the fault changes $$changed lines of $$revision's copy"; exit 1; }; \
	  grep -q "return {1'b0, {(DATA_W - 0){1'b1}}};" $$copy/rtl/compact/erg_bfly4_shared.sv || exit 1; \
	  sed "s#^rtl/#$$copy/rtl/#" tb/houlton_erg_compact.f > $$copy/files.f; \
	done
	touch $@

.DEFAULT_GOAL := $(compact_default_goal)
