# Bench runs of the compact engine under Verilator and under Poppy

# The rules below must not become the Makefile's default goal.
compact_bench_default_goal := $(.DEFAULT_GOAL)

COMPACT_BENCH_DIR ?= build/bench-compact
COMPACT_BENCH_LOG_DIR ?= $(COMPACT_BENCH_DIR)
COMPACT_BENCH_CHECKS = tb/erg_gate_checks_compact.sv
COMPACT_BENCH_FILE_LIST = tb/houlton_erg_compact.f

COMPACT_BENCH_VERILATOR = $(COMPACT_BENCH_DIR)/verilator/$(BENCH_TOP)
COMPACT_BENCH_SIM = poppy sim -f $(COMPACT_BENCH_FILE_LIST) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
                    --threads $(BENCH_SIM_THREADS) --cache $(COMPACT_BENCH_DIR)/sim-cache
COMPACT_XCHECK = poppy sim -f $(COMPACT_BENCH_FILE_LIST) tb/xcheck_tb.sv --top xcheck_tb --seed $(BENCH_SEED) \
                 --threads $(BENCH_SIM_THREADS) --cache $(COMPACT_BENCH_DIR)/sim-cache

# bench_loop writes under BENCH_LOG_DIR, which these targets move into
# the compact build folder.
COMPACT_BENCH_LOOPS = bench-compact-verilator bench-compact-sim bench-engine-compact-verilator bench-engine-compact-sim

$(COMPACT_BENCH_LOOPS): BENCH_LOG_DIR = $(COMPACT_BENCH_LOG_DIR)

.PHONY: bench-compact bench-compact-verilator bench-compact-sim xcheck-compact

bench-compact: bench-compact-verilator bench-compact-sim

$(COMPACT_BENCH_VERILATOR): $(BENCH_SOURCES) $(COMPACT_BENCH_FILE_LIST) \
                            $(filter-out +%,$(shell cat $(COMPACT_BENCH_FILE_LIST))) $(wildcard tb/*.svh)
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --Mdir $(dir $@) \
	  --top-module $(BENCH_TOP) -f $(COMPACT_BENCH_FILE_LIST) $(BENCH_SOURCES) -o $(BENCH_TOP) \
	  > $(COMPACT_BENCH_DIR)/verilator-build.log 2>&1 || { tail -n 20 $(COMPACT_BENCH_DIR)/verilator-build.log; exit 1; }

bench-compact-verilator: $(COMPACT_BENCH_VERILATOR)
	$(call bench_loop,verilator,$(COMPACT_BENCH_VERILATOR),bench,houlton_erg_compact,$(BENCH_RUNS) $(A0_BENCH_RUNS))

bench-compact-sim:
	$(call bench_loop,sim,$(COMPACT_BENCH_SIM) $(BENCH_SOURCES) $(COMPACT_BENCH_CHECKS),sim,houlton_erg_compact,$(BENCH_RUNS) $(A0_BENCH_RUNS))

# engine bench
COMPACT_ENGINE_BENCH_SOURCES = tb/erg_engine_tb.sv $(COMPACT_BENCH_CHECKS)
COMPACT_ENGINE_BENCH_FILE_LIST = tb/erg_engine_compact.f
COMPACT_ENGINE_BENCH_VERILATOR = $(COMPACT_BENCH_DIR)/engine/verilator/$(ENGINE_BENCH_TOP)
COMPACT_ENGINE_BENCH_SIM = poppy sim -f $(COMPACT_ENGINE_BENCH_FILE_LIST) --top $(ENGINE_BENCH_TOP) --seed $(BENCH_SEED) \
                           --threads $(BENCH_SIM_THREADS) --cache $(COMPACT_BENCH_DIR)/engine/sim-cache

.PHONY: bench-engine-compact bench-engine-compact-verilator bench-engine-compact-sim

bench-engine-compact: bench-engine-compact-verilator bench-engine-compact-sim

$(COMPACT_ENGINE_BENCH_VERILATOR): $(COMPACT_ENGINE_BENCH_SOURCES) $(COMPACT_ENGINE_BENCH_FILE_LIST) \
                                   $(shell grep '^rtl/' $(COMPACT_ENGINE_BENCH_FILE_LIST))
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --Mdir $(dir $@) \
	  --top-module $(ENGINE_BENCH_TOP) -f $(COMPACT_ENGINE_BENCH_FILE_LIST) $(COMPACT_ENGINE_BENCH_SOURCES) \
	  -o $(ENGINE_BENCH_TOP) > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

bench-engine-compact-verilator: $(COMPACT_ENGINE_BENCH_VERILATOR)
	$(call bench_loop,engine/verilator,$(COMPACT_ENGINE_BENCH_VERILATOR),bench,erg_engine_compact,$(ENGINE_BENCH_RUNS))

bench-engine-compact-sim:
	$(call bench_loop,engine/sim,$(COMPACT_ENGINE_BENCH_SIM) $(COMPACT_ENGINE_BENCH_SOURCES),sim,erg_engine_compact,$(ENGINE_BENCH_RUNS))

xcheck-compact:
	@mkdir -p $(COMPACT_BENCH_DIR)
	$(COMPACT_XCHECK) +period_ns=$(BENCH_PERIOD_NS) > $(COMPACT_BENCH_DIR)/xcheck.log 2>&1; code=$$?; \
	  tail -n 5 $(COMPACT_BENCH_DIR)/xcheck.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(COMPACT_BENCH_DIR)/xcheck.log | tail -n 1)" = "XCHECK PASS" ]

# Clock-gate faults of the compact engine, each run as the workload with the
# compact clock-enable checks, which must stop it with their own message.
# Each fault is run a second time without the checks, and the bench's own
# verdict must be the one that its fault.txt states, so that a note of
# "passes" marks a fault that only the checks can see.
COMPACT_GATE_MUTANTS_DIR = $(COMPACT_BENCH_DIR)/gate_mutants
COMPACT_GATE_MESSAGE = at slot count .*: expected .*, seen

.PHONY: gate-mutants-compact

gate-mutants-compact:
	@mkdir -p $(COMPACT_GATE_MUTANTS_DIR)
	python3 tests/cases/gate_mutants_compact.py $(COMPACT_GATE_MUTANTS_DIR)
	@status=0; \
	for folder in $(COMPACT_GATE_MUTANTS_DIR)/*/; do \
	  log=$$folder/workload.log; \
	  poppy sim -f $$folder/files.f $(BENCH_SOURCES) $(COMPACT_BENCH_CHECKS) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_SIM_THREADS) --cache $$folder/sim-cache +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "$(COMPACT_GATE_MESSAGE)" $$log; then \
	    echo "caught $$(cat $$folder/fault.txt)"; \
	    grep -m 1 "$(COMPACT_GATE_MESSAGE)" $$log | sed 's/^/    /'; \
	  else \
	    echo "FAIL: not caught by the clock-enable checks: $$(cat $$folder/fault.txt)"; status=1; \
	  fi; \
	  alone=$$folder/workload-without-checks.log; \
	  poppy sim -f $$folder/files.f $(BENCH_SOURCES) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_SIM_THREADS) --cache $$folder/sim-cache +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$alone 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^poppy: ' $$alone | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$alone; then verdict=passes; \
	  elif grep -q 'BENCH FAIL' $$alone; then verdict=fails; \
	  else verdict="ends without a verdict"; fi; \
	  echo "    without the checks the workload $$verdict: $$last"; \
	  if ! grep -q "the workload without the checks $$verdict" $$folder/fault.txt; then \
	    echo "FAIL: the bench's own verdict differs from fault.txt"; status=1; \
	  fi; \
	  rm -rf $$folder/sim-cache; \
	done; \
	exit $$status

# The compact clock-enable checks on two copies of the RTL with a wrong gate
# schedule: the tap load at the launch count, and release 1.4's lookup and
# product output gates. Each workload run must exit non-zero and print every
# report line that the copy's messages.txt lists. The copies' edit script
# is then run on a copy that it has already edited, where it must stop.
COMPACT_NEGATIVE_DIR = $(COMPACT_BENCH_DIR)/gate_checks_negative

.PHONY: gate-checks-compact-negative

gate-checks-compact-negative:
	@mkdir -p $(COMPACT_NEGATIVE_DIR)
	python3 tests/cases/gate_checks_negative_compact.py $(COMPACT_NEGATIVE_DIR)
	@status=0; \
	for name in tap_load_at_launch release_1_4_schedule; do \
	  folder=$(COMPACT_NEGATIVE_DIR)/$$name; log=$$folder/workload.log; \
	  poppy sim -f $$folder/files.f $(BENCH_SOURCES) $(COMPACT_BENCH_CHECKS) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_SIM_THREADS) --cache $$folder/sim-cache +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  echo "$$name: exit $$code, $$(grep -c "$(COMPACT_GATE_MESSAGE)" $$log) clock-enable reports"; \
	  missing=0; \
	  while read -r line; do \
	    if grep -q -F -- "$$line" $$log; then echo "    $$line"; else echo "    missing: $$line"; missing=1; fi; \
	  done < $$folder/messages.txt; \
	  if [ $$code -eq 0 ] || [ $$missing -ne 0 ] || ! grep -q "$(COMPACT_GATE_MESSAGE)" $$log; then \
	    echo "FAIL: the clock-enable checks do not reject $$(cat $$folder/copy.txt)"; status=1; \
	  fi; \
	  rm -rf $$folder/sim-cache; \
	done; \
	guard=$(COMPACT_NEGATIVE_DIR)/edited_twice; \
	if python3 tests/cases/gate_checks_negative_compact.py --rtl $(COMPACT_NEGATIVE_DIR)/release_1_4_schedule/rtl $$guard \
	     > $$guard.log 2>&1 || ! grep -q 'the text to change is found 0 times' $$guard.log; then \
	  echo "FAIL: the edit script does not stop on a copy that it has already edited"; status=1; \
	else \
	  echo "edit script on an edited copy: $$(grep -m 1 '^FAIL' $$guard.log | cut -c 1-100)"; \
	fi; \
	exit $$status

# B0's clip run on a patched copy of the RTL that lacks the compact engine's
# own hunk (COMPACT_HUNK_COPY), where STATUS bit 3 is left undriven: the run
# must stop on the first clip flag that it reads.
COMPACT_HUNK_COPY ?=
COMPACT_HUNK_MESSAGE = BENCH FAIL .*: engine [0-9] STATUS after sample 127 saturates in [IQ] of node [0-9]* reads

.PHONY: clip-run-without-compact-hunk

clip-run-without-compact-hunk:
	test -f $(COMPACT_HUNK_COPY)/rtl/compact/erg_engine.sv
	sed 's#^rtl/#$(COMPACT_HUNK_COPY)/rtl/#' $(COMPACT_BENCH_FILE_LIST) > $(COMPACT_HUNK_COPY)/files.f
	@log=$(COMPACT_HUNK_COPY)/b0_clip.log; \
	poppy sim -f $(COMPACT_HUNK_COPY)/files.f -D REVISION_B0 $(BENCH_SOURCES) $(COMPACT_BENCH_CHECKS) --top $(BENCH_TOP) \
	  --seed $(BENCH_SEED) --threads $(BENCH_SIM_THREADS) --cache $(COMPACT_HUNK_COPY)/sim-cache \
	  +test=b0_clip +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	echo "b0_clip without the compact hunk: exit $$?, $$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines"; \
	if grep -q "$(COMPACT_HUNK_MESSAGE)" $$log \
	   && [ "$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -m 1 "$(COMPACT_HUNK_MESSAGE)" $$log | sed 's/^/caught: /'; \
	else \
	  echo "FAIL: b0_clip does not stop on the copy without the compact hunk"; exit 1; \
	fi

# kernel_clip on the copies of the compact RTL with the kernel clamp fault
# (KERNEL_FAULT_DIR/a0 and b0, each with its files.f), A0 and B0: each run
# must stop on an echo symbol that matches no expected stream.
KERNEL_FAULT_DIR ?=
KERNEL_FAULT_MESSAGE = BENCH FAIL .*: echo symbol [0-9]* (dealt at cycle [0-9]*, input symbol [0-9]*) matches none, expected first

.PHONY: kernel-clip-run-on-fault

kernel-clip-run-on-fault:
	@status=0; \
	for revision in a0 b0; do \
	  copy=$(KERNEL_FAULT_DIR)/$$revision; log=$$copy/kernel_clip.log; \
	  if [ $$revision = b0 ]; then defines="-D REVISION_B0"; else defines=""; fi; \
	  test -f $$copy/files.f || { echo "FAIL: no copy in $$copy"; status=1; continue; }; \
	  poppy sim -f $$copy/files.f $$defines $(BENCH_SOURCES) $(COMPACT_BENCH_CHECKS) --top $(BENCH_TOP) \
	    --seed $(BENCH_SEED) --threads $(BENCH_SIM_THREADS) --cache $$copy/sim-cache \
	    +test=kernel_clip +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  echo "$$revision kernel_clip with the clamp fault: exit $$?, $$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines"; \
	  if grep -q "$(KERNEL_FAULT_MESSAGE)" $$log \
	     && [ "$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 1 "$(KERNEL_FAULT_MESSAGE)" $$log | cut -c 1-160 | sed 's/^/caught: /'; \
	  else \
	    echo "FAIL: kernel_clip does not stop on $$revision's copy with the clamp fault"; status=1; \
	  fi; \
	  rm -rf $$copy/sim-cache; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(compact_bench_default_goal)
