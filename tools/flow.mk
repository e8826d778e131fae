# Tool commands and their options
THREADS ?= 8
CPUS    ?= 0-7
PINNED   = taskset -c $(CPUS)

# synthesis
SYNTH_EFFORT ?= high
SYNTH_RUN = $(PINNED) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
export SIGNOFF_HOME ?= /opt/signoff

# place and route
PNR_RUN = $(PINNED) laypnr -no_splash -threads $(THREADS) -exit
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_EFFORT ?= normal
export PNR_AIM ?= 0

# equivalence
EQUIV_RUN = $(PINNED) tools/equiv.sh
export EQUIV_WALL ?= 1800
