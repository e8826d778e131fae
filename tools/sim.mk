# Bench runs under Verilator and under Poppy

# The rules below must not become the Makefile's default goal.
bench_default_goal := $(.DEFAULT_GOAL)

BENCH_DIR ?= build/bench
BENCH_LOG_DIR ?= $(BENCH_DIR)
BENCH_TOP = houlton_erg_tb
BENCH_SOURCES = tb/houlton_erg_tb.sv
# The clock-enable checks are bound inside the engine, which the sign-off
# bench may not do, so they are compiled into these runs alone.
BENCH_CHECKS = tb/erg_gate_checks.sv
BENCH_FILE_LIST = tb/houlton_erg.f
BENCH_PERIOD_NS ?= 0.943
BENCH_SEED ?= 1
BENCH_JOBS ?= 4
BENCH_SIM_THREADS ?= 2

# one entry a run, plusargs joined by commas as the run is named
BENCH_RUNS ?= test=workload test=update test=clip test=gap test=core_reset test=ring_reset \
              test=both_resets test=status test=first_access test=engine_nodes \
              test=transfer_sweep,reset=core test=transfer_sweep,reset=ring \
              test=ring_reset_offsets test=disable_in_prefix test=disable_in_skip \
              test=commit_in_core_reset test=kernel_clip
# Runs of revision A0 alone. While an alignment waits, A0 keeps the first
# trigger and B0 takes the last, so B0's list leaves these out.
A0_BENCH_RUNS ?= test=trigger_during_wait

BENCH_SIM = poppy sim -f $(BENCH_FILE_LIST) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
            --threads $(BENCH_SIM_THREADS) --cache $(BENCH_DIR)/sim-cache
BENCH_XCHECK = poppy sim -f $(BENCH_FILE_LIST) tb/xcheck_tb.sv --top xcheck_tb --seed $(BENCH_SEED) \
               --threads $(BENCH_SIM_THREADS) --cache $(BENCH_DIR)/sim-cache

BENCH_VERILATOR = $(BENCH_DIR)/verilator/$(BENCH_TOP)

# A run passes on a last line of BENCH PASS with no BENCH FAIL; lines that
# start with "- " are Verilator's own, and those that start with "poppy: " the
# simulator's. A failing run listed in signoff/pending under
# $(4):$(3):RUN is reported and does not stop make.
define bench_loop
	@mkdir -p $(BENCH_LOG_DIR)/$(1); \
	status=0; total=0; \
	for run in $(5); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_LOG_DIR)/$(1)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(2) $$plusargs > $$log 2>&1; code=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { printf "%.2f", total + seconds }'); \
	  last=$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  elif grep -q "^$(4):$(3):$$run " signoff/pending; then \
	    verdict="fail (listed)"; \
	  else \
	    verdict=fail; status=1; \
	  fi; \
	  printf '%-34s %7.2f s  %s\n' "$$run" $$seconds "$$verdict"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	printf '%-34s %7.2f s\n' total $$total; \
	exit $$status
endef

.PHONY: bench bench-verilator bench-sim xcheck

bench: bench-verilator bench-sim

$(BENCH_VERILATOR): $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_FILE_LIST) $(filter-out +%,$(shell cat $(BENCH_FILE_LIST))) $(wildcard tb/*.svh)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/verilator \
	  --top-module $(BENCH_TOP) -f $(BENCH_FILE_LIST) $(BENCH_SOURCES) -o $(BENCH_TOP) \
	  > $(BENCH_DIR)/verilator-build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/verilator-build.log; exit 1; }

bench-verilator: $(BENCH_VERILATOR)
	$(call bench_loop,verilator,$(BENCH_VERILATOR),bench,houlton_erg,$(BENCH_RUNS) $(A0_BENCH_RUNS))

bench-sim:
	$(call bench_loop,sim,$(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_CHECKS),sim,houlton_erg,$(BENCH_RUNS) $(A0_BENCH_RUNS))

# Revision B0: the runs of both revisions and B0's own, on the patched RTL
B0_RTL_DIR ?= build/b0
B0_BENCH_RUNS ?= $(BENCH_RUNS) test=b0_move test=b0_resets test=b0_clip
B0_BENCH_FILE_LIST = $(BENCH_DIR)/b0/files.f
B0_BENCH_VERILATOR = $(BENCH_DIR)/b0/verilator/$(BENCH_TOP)
B0_BENCH_SIM = poppy sim -f $(B0_BENCH_FILE_LIST) -D REVISION_B0 --top $(BENCH_TOP) --seed $(BENCH_SEED) \
               --threads $(BENCH_SIM_THREADS) --cache $(BENCH_DIR)/b0/sim-cache

.PHONY: bench-b0 bench-b0-verilator bench-b0-sim

bench-b0: bench-b0-verilator bench-b0-sim

$(B0_BENCH_FILE_LIST): $(BENCH_FILE_LIST) $(B0_RTL_DIR)/applied
	@mkdir -p $(dir $@)
	sed 's#^rtl/#$(B0_RTL_DIR)/rtl/#' $(BENCH_FILE_LIST) > $@

$(B0_BENCH_VERILATOR): $(BENCH_SOURCES) $(BENCH_CHECKS) $(B0_BENCH_FILE_LIST) $(B0_RTL_DIR)/applied $(wildcard tb/*.svh)
	@mkdir -p $(BENCH_DIR)/b0/verilator
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/b0/verilator -DREVISION_B0 \
	  --top-module $(BENCH_TOP) -f $(B0_BENCH_FILE_LIST) $(BENCH_SOURCES) $(BENCH_CHECKS) -o $(BENCH_TOP) \
	  > $(BENCH_DIR)/b0/verilator-build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/b0/verilator-build.log; exit 1; }

bench-b0-verilator: $(B0_BENCH_VERILATOR)
	$(call bench_loop,b0/verilator,$(B0_BENCH_VERILATOR),bench,houlton_erg_b0,$(B0_BENCH_RUNS))

bench-b0-sim: $(B0_BENCH_FILE_LIST)
	$(call bench_loop,b0/sim,$(B0_BENCH_SIM) $(BENCH_SOURCES) $(BENCH_CHECKS),sim,houlton_erg_b0,$(B0_BENCH_RUNS))

# Engine bench on the engine's own ports, A0 and B0
ENGINE_BENCH_TOP = erg_engine_tb
ENGINE_BENCH_SOURCES = tb/erg_engine_tb.sv $(BENCH_CHECKS)
ENGINE_BENCH_FILE_LIST = tb/erg_engine.f
ENGINE_BENCH_RUNS ?= test=slots test=restart_load test=restart_forward test=restart_pass0 test=restart_pass1 \
                     test=restart_pass2 test=restart_pass3 test=restart_inverse test=words test=ring_reset \
                     test=core_reset test=both_resets
ENGINE_BENCH_VERILATOR = $(BENCH_DIR)/engine/verilator/$(ENGINE_BENCH_TOP)
ENGINE_BENCH_SIM = poppy sim -f $(ENGINE_BENCH_FILE_LIST) --top $(ENGINE_BENCH_TOP) --seed $(BENCH_SEED) \
                   --threads $(BENCH_SIM_THREADS) --cache $(BENCH_DIR)/engine/sim-cache
B0_ENGINE_BENCH_FILE_LIST = $(BENCH_DIR)/engine_b0/files.f
B0_ENGINE_BENCH_VERILATOR = $(BENCH_DIR)/engine_b0/verilator/$(ENGINE_BENCH_TOP)
B0_ENGINE_BENCH_SIM = poppy sim -f $(B0_ENGINE_BENCH_FILE_LIST) -D REVISION_B0 --top $(ENGINE_BENCH_TOP) --seed $(BENCH_SEED) \
                      --threads $(BENCH_SIM_THREADS) --cache $(BENCH_DIR)/engine_b0/sim-cache

.PHONY: bench-engine bench-engine-b0 bench-engine-verilator bench-engine-sim bench-engine-b0-verilator bench-engine-b0-sim

bench-engine: bench-engine-verilator bench-engine-sim

bench-engine-b0: bench-engine-b0-verilator bench-engine-b0-sim

bench-engine-verilator: $(ENGINE_BENCH_VERILATOR)
	$(call bench_loop,engine/verilator,$(ENGINE_BENCH_VERILATOR),bench,erg_engine,$(ENGINE_BENCH_RUNS))

bench-engine-sim:
	$(call bench_loop,engine/sim,$(ENGINE_BENCH_SIM) $(ENGINE_BENCH_SOURCES),sim,erg_engine,$(ENGINE_BENCH_RUNS))

bench-engine-b0-verilator: $(B0_ENGINE_BENCH_VERILATOR)
	$(call bench_loop,engine_b0/verilator,$(B0_ENGINE_BENCH_VERILATOR),bench,erg_engine_b0,$(ENGINE_BENCH_RUNS))

bench-engine-b0-sim: $(B0_ENGINE_BENCH_FILE_LIST)
	$(call bench_loop,engine_b0/sim,$(B0_ENGINE_BENCH_SIM) $(ENGINE_BENCH_SOURCES),sim,erg_engine_b0,$(ENGINE_BENCH_RUNS))

$(ENGINE_BENCH_VERILATOR): $(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_FILE_LIST) $(shell grep '^rtl/' $(ENGINE_BENCH_FILE_LIST))
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --Mdir $(dir $@) \
	  --top-module $(ENGINE_BENCH_TOP) -f $(ENGINE_BENCH_FILE_LIST) $(ENGINE_BENCH_SOURCES) -o $(ENGINE_BENCH_TOP) \
	  > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

$(B0_ENGINE_BENCH_FILE_LIST): $(ENGINE_BENCH_FILE_LIST) $(B0_RTL_DIR)/applied
	@mkdir -p $(dir $@)
	sed 's#^rtl/#$(B0_RTL_DIR)/rtl/#' $(ENGINE_BENCH_FILE_LIST) > $@

$(B0_ENGINE_BENCH_VERILATOR): $(ENGINE_BENCH_SOURCES) $(B0_ENGINE_BENCH_FILE_LIST) $(B0_RTL_DIR)/applied
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --Mdir $(dir $@) -DREVISION_B0 \
	  --top-module $(ENGINE_BENCH_TOP) -f $(B0_ENGINE_BENCH_FILE_LIST) $(ENGINE_BENCH_SOURCES) -o $(ENGINE_BENCH_TOP) \
	  > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

xcheck:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_XCHECK) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/xcheck.log 2>&1; code=$$?; \
	  tail -n 5 $(BENCH_DIR)/xcheck.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(BENCH_DIR)/xcheck.log | tail -n 1)" = "XCHECK PASS" ]

# the same run on the patched RTL of revision B0
B0_XCHECK = poppy sim -f $(B0_BENCH_FILE_LIST) -D REVISION_B0 tb/xcheck_tb.sv --top xcheck_tb --seed $(BENCH_SEED) \
            --threads $(BENCH_SIM_THREADS) --cache $(BENCH_DIR)/b0/sim-cache

.PHONY: xcheck-b0

xcheck-b0: $(B0_BENCH_FILE_LIST)
	$(B0_XCHECK) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/xcheck-b0.log 2>&1; code=$$?; \
	  tail -n 5 $(BENCH_DIR)/xcheck-b0.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(BENCH_DIR)/xcheck-b0.log | tail -n 1)" = "XCHECK PASS" ]

# The clock-gate faults that the sign-off's bench cannot see, each run as
# the workload with the clock-enable checks. The simulator exits 1 on their
# $error, and the message must be theirs.
GATE_MUTANTS_DIR = $(BENCH_DIR)/gate_mutants

.PHONY: gate-mutants

gate-mutants:
	@mkdir -p $(GATE_MUTANTS_DIR)
	python3 tests/cases/gate_mutants.py $(GATE_MUTANTS_DIR)
	@status=0; \
	for folder in $(GATE_MUTANTS_DIR)/*/; do \
	  log=$$folder/workload.log; \
	  poppy sim -f $$folder/files.f $(BENCH_SOURCES) $(BENCH_CHECKS) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_SIM_THREADS) --cache $$folder/sim-cache +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "at slot count .*: expected .*, seen" $$log; then \
	    echo "caught $$(cat $$folder/fault.txt)"; \
	    grep -m 1 "at slot count .*: expected .*, seen" $$log | sed 's/^/    /'; \
	  else \
	    echo "FAIL: not caught by the clock-enable checks: $$(cat $$folder/fault.txt)"; status=1; \
	  fi; \
	  rm -rf $$folder/sim-cache; \
	done; \
	exit $$status

# Every run of both revisions and of the engine bench at each core period,
# in both simulators. The builds are shared, as the period is a run option.
# Each period keeps its logs and summaries in a folder of its own. The eight
# targets run side by side, each taking the periods in turn, so that no two
# runs of the simulator share a compile cache at once.
BENCH_PERIODS ?= 0.943 0.870
BENCH_PERIOD_JOBS ?= 8
BENCH_PERIOD_TARGETS = bench-verilator bench-sim bench-b0-verilator bench-b0-sim \
                       bench-engine-verilator bench-engine-sim bench-engine-b0-verilator bench-engine-b0-sim
BENCH_PERIOD_STEPS = $(addprefix bench-periods-,$(BENCH_PERIOD_TARGETS))

.PHONY: bench-periods $(BENCH_PERIOD_STEPS)

bench-periods: $(BENCH_VERILATOR) $(B0_BENCH_VERILATOR) $(B0_BENCH_FILE_LIST) $(ENGINE_BENCH_VERILATOR) \
               $(B0_ENGINE_BENCH_VERILATOR) $(B0_ENGINE_BENCH_FILE_LIST)
	@rm -rf $(addprefix $(BENCH_DIR)/period-,$(BENCH_PERIODS)); \
	status=0; $(MAKE) --no-print-directory -j $(BENCH_PERIOD_JOBS) $(BENCH_PERIOD_STEPS) || status=1; \
	summary=$(BENCH_DIR)/bench-periods.txt; : > $$summary; \
	for period in $(BENCH_PERIODS); do \
	  for target in $(BENCH_PERIOD_TARGETS); do \
	    folder=$(BENCH_DIR)/period-$$period; \
	    echo "$$target, core_clk $$period ns"; grep -v '^make' $$folder/$$target.txt; \
	    cat $$folder/$$target.verdict >> $$summary || { echo "$$target $$period ns: no verdict" >> $$summary; status=1; }; \
	  done; \
	done; \
	echo; cat $$summary; \
	exit $$status

$(BENCH_PERIOD_STEPS): bench-periods-%:
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	  folder=$(BENCH_DIR)/period-$$period; mkdir -p $$folder; \
	  if $(MAKE) --no-print-directory BENCH_PERIOD_NS=$$period BENCH_LOG_DIR=$$folder $* \
	       > $$folder/$*.txt 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %6s ns  %-4s  %3d runs, %3d failed\n' $* $$period $$verdict \
	    $$(grep -c '^test=.* s  ' $$folder/$*.txt) $$(grep -c ' s  fail' $$folder/$*.txt) > $$folder/$*.verdict; \
	done; \
	exit $$status

# B0's engine draw keeps a ring-node fault that only the top's engine_nodes
# run shows: in_frame stuck at 1 where the node picks the data byte. The
# fault goes into a copy of the B0 RTL, and the run must fail on it with
# the SCRATCH check of the short frames.
NODE_FAULT_DIR = $(BENCH_DIR)/b0_node_fault
NODE_FAULT_EDIT ?= s/assign at_data = in_frame \&\& position/assign at_data = 1'b1 \&\& position/
NODE_FAULT_MESSAGE = BENCH FAIL .*: SCRATCH after frames of one to three bytes of node [0-9]* reads

# The Makefile takes every b0- goal for a layout step and wants a build
# folder other than A0's for it. This one builds no layout.
ifneq ($(filter b0-node-fault,$(MAKECMDGOALS)),)
BUILD_DIR := $(NODE_FAULT_DIR)/build
endif

.PHONY: b0-node-fault

b0-node-fault: $(B0_RTL_DIR)/applied $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_FILE_LIST)
	rm -rf $(NODE_FAULT_DIR) && mkdir -p $(NODE_FAULT_DIR)
	cp -r $(B0_RTL_DIR)/rtl $(NODE_FAULT_DIR)/
	sed -i "$(NODE_FAULT_EDIT)" $(NODE_FAULT_DIR)/rtl/erg_ring_node.sv
	@diff $(B0_RTL_DIR)/rtl/erg_ring_node.sv $(NODE_FAULT_DIR)/rtl/erg_ring_node.sv; \
	[ $$(diff -r $(B0_RTL_DIR)/rtl $(NODE_FAULT_DIR)/rtl | grep -c '^>') -eq 1 ] \
	  || { echo "FAIL: the copy does not differ from the B0 RTL in exactly one line"; exit 1; }
	sed 's#^rtl/#$(NODE_FAULT_DIR)/rtl/#' $(BENCH_FILE_LIST) > $(NODE_FAULT_DIR)/files.f
	@log=$(NODE_FAULT_DIR)/engine_nodes.log; \
	poppy sim -f $(NODE_FAULT_DIR)/files.f -D REVISION_B0 $(BENCH_SOURCES) $(BENCH_CHECKS) --top $(BENCH_TOP) \
	  --seed $(BENCH_SEED) --threads $(BENCH_SIM_THREADS) --cache $(NODE_FAULT_DIR)/sim-cache \
	  +test=engine_nodes +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	echo "engine_nodes on the faulty copy: exit $$?, $$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines"; \
	if grep -q "$(NODE_FAULT_MESSAGE)" $$log \
	   && [ "$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -m 1 "$(NODE_FAULT_MESSAGE)" $$log | sed 's/^/caught: /'; \
	else \
	  echo "FAIL: engine_nodes does not stop on the ring-node fault"; exit 1; \
	fi


# Scan shift through the chains of a layout netlist, cells modelled from
# the Liberty functions. The top's chains run through every engine first.
SCAN_STAGE ?= 2_place
SCAN_DIR = $(BUILD_DIR)/scan_shift
SCAN_ENGINE_DIR ?= build/erg_engine
# The chains' lengths come from the placement logs, which a B0 layout takes
# from A0's build folders.
SCAN_LOG_DIR ?= $(LOG_DIR)
SCAN_ENGINE_LOG_DIR ?= $(SCAN_ENGINE_DIR)/logs
SCAN_NETLISTS = $(BUILD_DIR)/$(SCAN_STAGE).v
SCAN_LOGS = $(SCAN_LOG_DIR)/2_place.log
ifeq ($(LEVEL),houlton_erg)
SCAN_NETLISTS += $(SCAN_ENGINE_DIR)/$(SCAN_STAGE).v
SCAN_LOGS := $(SCAN_ENGINE_LOG_DIR)/2_place.log $(SCAN_LOGS)
endif
SCAN_SIM = poppy sim $(SCAN_DIR)/cells.v tb/models/$(SRAM_NAME).v $(SCAN_NETLISTS) tb/scan_shift_tb.sv \
           --top scan_shift_tb -D SCAN_DUT=$(DESIGN_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps \
           --threads $(BENCH_SIM_THREADS) --cache $(SCAN_DIR)/sim-cache

.PHONY: scan-shift

scan-shift: $(SCAN_NETLISTS) $(SCAN_LOGS) tb/scan_shift_tb.sv tb/liberty_cells.py
	@mkdir -p $(SCAN_DIR)
	python3 tb/liberty_cells.py $(addprefix --netlist ,$(SCAN_NETLISTS)) --skip $(SRAM_NAME) \
	  --physical 'TAPCELL.*|FILLER.*|DECAP.*' --output $(SCAN_DIR)/cells.v $(LIBS_TT)
	@engines=$$(grep -c '^ erg_engine ' $(BUILD_DIR)/$(SCAN_STAGE).v); \
	lengths=$$(awk -v engines=$$(( engines > 0 ? engines : 1 )) \
	  '$$2 == "->" && $$6 == "flops" { chain = $$3; gsub(/[^0-9]/, "", chain); \
	    if ($$1 ~ /^scan_in/) own[chain] = $$5; else top[chain] = $$5 } \
	   END { for (chain in own) printf "+length%s=%d ", chain, top[chain] + engines * own[chain] }' $(SCAN_LOGS)); \
	echo "lengths: $$lengths"; \
	$(SCAN_SIM) $$lengths > $(SCAN_DIR)/run.log 2>&1; code=$$?; \
	grep -E '^(chain|SCAN|ERROR)' $(SCAN_DIR)/run.log; \
	[ $$code -eq 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/run.log)" = "SCAN PASS" ]

.DEFAULT_GOAL := $(bench_default_goal)
