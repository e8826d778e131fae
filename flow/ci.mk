# Landing checks: make ci

ci_default_goal := $(.DEFAULT_GOAL)

SIGNOFF_OUT = build/signoff

.PHONY: ci ci-function ci-layout ci-model ci-early

ci:
	$(MAKE) -j3 ci-function ci-layout ci-compact

# model, lint, bench, coverage and mutants at both levels, the top's fault
# runs of the timer and table transfer, the clock-gate faults and the
# overrun proof
ci-function: ci-model
	$(MAKE) test-lint
	$(MAKE) ci-fault-runs
	signoff run signoff/houlton_erg.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-houlton_erg
	signoff run signoff/erg_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-erg_engine
	$(MAKE) gate-mutants
	$(MAKE) proofs
	$(MAKE) ci-fast-function

ci-model:
	python3 model/test_model.py

# The sign-off bench lists leave these runs out, so CI runs them in the
# simulator, A0 and B0.
CI_FAULT_RUNS = test=disable_in_prefix test=disable_in_skip test=commit_in_core_reset test=kernel_clip
.PHONY: ci-fault-runs
ci-fault-runs:
	$(MAKE) BENCH_DIR=build/bench-ci bench-sim BENCH_RUNS="$(CI_FAULT_RUNS)"
	$(MAKE) BENCH_DIR=build/bench-ci bench-b0-sim B0_BENCH_RUNS="$(CI_FAULT_RUNS)"

# engine through placement, the top through placement with its chain and
# lockup checks, then the early constraint runs of both levels
ci-layout: ci-flow
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine VIEW_STAGE=2_place views
	$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg CHECK_STAGE=2_place place check-targets test-lockup-check
	$(MAKE) ci-early
	$(MAKE) ci-fast-layout

# the 1.15 GHz grade: lock, design and bench of both levels, and the
# engine through placement with its early constraint run
.PHONY: ci-fast-function ci-fast-layout
ci-fast-function:
	signoff run signoff/houlton_erg_fast.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-houlton_erg_fast
	signoff run signoff/erg_engine_fast.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-erg_engine_fast

# CI places A0 without routing it, and the pins and die of its placed
# layout are those of the routed one.
ci-fast-layout:
	$(MAKE) LEVEL=erg_engine GRADE=fast BUILD_DIR=build/erg_engine_fast RELEASED_DEF=build/erg_engine/2_place.def \
	  place check-targets test-released-pins
	signoff run signoff/erg_engine_fast.toml --early build/erg_engine_fast/2_place.def --out $(SIGNOFF_OUT)/early-erg_engine_fast

# the compact engine: lock, design and bench of both levels, lock and
# design of both levels of its B0 on their patched RTL, the kernel_clip
# run of its top, A0 and B0, and on copies with a fault of the kernel's
# clamp, its clock-gate faults, its clock-enable checks on two bad
# schedules, and the engine through placement with the flow's checks, an
# equivalence proof of the placed netlist and its early constraint run
CI_COMPACT_RUNS = test=kernel_clip
.PHONY: ci-compact
ci-compact:
	signoff run signoff/houlton_erg_compact.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-houlton_erg_compact
	signoff run signoff/erg_engine_compact.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-erg_engine_compact
	$(COMPACT_B0_ENGINE_MAKE) b0-rtl
	signoff run signoff/houlton_erg_compact_b0.toml --only lock,design --out $(SIGNOFF_OUT)/ci-houlton_erg_compact_b0
	signoff run signoff/erg_engine_compact_b0.toml --only lock,design --out $(SIGNOFF_OUT)/ci-erg_engine_compact_b0
	$(MAKE) COMPACT_BENCH_DIR=build/bench-ci-compact bench-compact-sim BENCH_RUNS="$(CI_COMPACT_RUNS)" A0_BENCH_RUNS=
	$(MAKE) $(COMPACT_B0_BENCH) BENCH_DIR=build/bench-ci-compact-b0 bench-b0-sim B0_BENCH_RUNS="$(CI_COMPACT_RUNS)"
	$(MAKE) compact-kernel-clamp-fault
	$(MAKE) gate-mutants-compact gate-checks-compact-negative
	$(COMPACT_ENGINE_MAKE) place
	$(COMPACT_ENGINE_MAKE) check check-targets test-checks equiv
	signoff run signoff/erg_engine_compact.toml --early build/erg_engine_compact/2_place.def --out $(SIGNOFF_OUT)/early-erg_engine_compact

ci-early:
	signoff run signoff/erg_engine.toml --early build/erg_engine/2_place.def --out $(SIGNOFF_OUT)/early-erg_engine
	signoff run signoff/houlton_erg.toml --early build/houlton_erg/synth/houlton_erg.v --out $(SIGNOFF_OUT)/early-houlton_erg

.DEFAULT_GOAL := $(ci_default_goal)
