# HOULTON-ERG build
LEVEL ?= erg_engine
DESIGN_TOP = $(LEVEL)
BUILD_DIR ?= build/$(LEVEL)
SYNTH_DIR = $(BUILD_DIR)/synth
LOG_DIR = $(BUILD_DIR)/logs

include flow/kit.mk
include $(sort $(wildcard tools/*.mk))
include flow/lint.mk
include flow/ci.mk
include flow/compact.mk
include formal/compact.mk
include flow/power.mk

# engine derivative: empty for the released engine, compact for the engine
# whose butterfly product arrays also compute the leakage kernel
VARIANT ?=
VARIANT_SUFFIX = $(if $(VARIANT),_$(VARIANT))
COMPACT_REPLACED_FILES = rtl/erg_bfly4.sv rtl/erg_engine.sv rtl/erg_target_pass.sv rtl/erg_twiddle.sv
COMPACT_RTL_FILES = rtl/erg_pkg.sv $(filter-out rtl/erg_pkg.sv $(COMPACT_REPLACED_FILES),$(sort $(wildcard rtl/*.sv))) \
                    $(sort $(wildcard rtl/compact/*.sv))
RTL_FILES ?= $(if $(filter compact,$(VARIANT)),$(COMPACT_RTL_FILES),rtl/erg_pkg.sv $(filter-out rtl/erg_pkg.sv,$(sort $(wildcard rtl/*.sv))))
# speed grade: empty for the released 1.06 GHz grade, fast for 1.15 GHz
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
# RTL_FILES goes to every sub-make, so a derivative's sub-make gets its own
# list on the command line, and this stops a mixed one. Revision B0 takes
# the same list in its patched copy (B0_RTL_DIR, given on the command line).
ifeq ($(VARIANT),compact)
ifneq ($(sort $(patsubst $(B0_RTL_DIR)/%,%,$(RTL_FILES))),$(sort $(COMPACT_RTL_FILES)))
$(error VARIANT=compact needs RTL_FILES="$$(COMPACT_RTL_FILES)", or that list in B0_RTL_DIR)
endif
endif
SDC_FUNC = constraints/$(LEVEL)/func$(GRADE_SUFFIX).sdc
SDC_SCAN = constraints/$(LEVEL)/scan.sdc
# A level may give synthesis a file of its own, which reads the functional
# constraints and adds bounds that only synthesis takes.
SDC_SYNTH = $(or $(wildcard constraints/$(LEVEL)/synth$(GRADE_SUFFIX).sdc),$(SDC_FUNC))
# figures that the constraints of both levels source
SDC_SHARED = $(wildcard constraints/*.tcl)
GRADE_SETTINGS = $(if $(GRADE),flow/$(LEVEL)$(GRADE_SUFFIX)/settings.tcl)
VARIANT_SETTINGS = $(wildcard $(if $(VARIANT),flow/$(LEVEL)$(VARIANT_SUFFIX)/settings.tcl))

# level settings
ENGINE_DIR ?= build/erg_engine$(GRADE_SUFFIX)$(VARIANT_SUFFIX)
ENGINE_VIEWS ?= $(ENGINE_DIR)/views
ifeq ($(LEVEL),houlton_erg)
# The timer's trigger acceptance keeps its boundary for the B0 change.
SYNTH_KEEP_MODULES = erg_trigger_accept
SYNTH_MACRO_LIBS = $(ENGINE_VIEWS)/erg_engine_SS.lib
MACRO_LEFS = $(ENGINE_VIEWS)/erg_engine.lef
MACRO_LIBS_SS = $(ENGINE_VIEWS)/erg_engine_SS.lib
MACRO_LIBS_FF = $(ENGINE_VIEWS)/erg_engine_FF.lib
MACRO_LIBS_TT = $(ENGINE_VIEWS)/erg_engine_TT.lib
else
SYNTH_MACRO_LIBS = $(SRAM_LIB)
MACRO_LEFS = $(SRAM_LEF)
MACRO_LIBS_SS = $(BUILD_DIR)/kit/$(SRAM_NAME)_ss.lib
MACRO_LIBS_FF = $(BUILD_DIR)/kit/$(SRAM_NAME)_ff.lib
MACRO_LIBS_TT = $(BUILD_DIR)/kit/$(SRAM_NAME)_tt.lib
endif
KIT_GDS = $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_GDS ?= $(ENGINE_DIR)/6_final.gds
ifeq ($(LEVEL),houlton_erg)
GDS_LIBRARIES = $(ENGINE_GDS) $(KIT_GDS)
else
GDS_LIBRARIES = $(KIT_GDS)
endif
# The kit ships no layout of the memory, so it stays an empty cell.
GDS_BLACK_BOXES = $(SRAM_NAME)
SYNTH_KEEP_MODULES ?=
SYNTH_BLACKBOXES ?=

export DESIGN_TOP LEVEL GRADE VARIANT BUILD_DIR SYNTH_DIR THREADS RTL_FILES DONT_USE_CELLS SYNTH_EFFORT
export SYNTH_KEEP_MODULES SYNTH_BLACKBOXES TECH_LEF
export SYNTH_LIBS = $(LIBS_SS) $(SYNTH_MACRO_LIBS)
export SYNTH_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
export SYNTH_SDC = $(SDC_SYNTH)
export CELL_LEFS MACRO_LEFS RC_SCRIPT RCX_RULES TRACKS_SCRIPT SDC_FUNC SDC_SCAN PNR_HOOKS
export LIBS_SS LIBS_FF LIBS_TT MACRO_LIBS_SS MACRO_LIBS_FF MACRO_LIBS_TT SRAM_NAME

NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
STAGES = 1_floorplan 2_place 3_cts 4_route 5_final
stage_db = $(BUILD_DIR)/$(1).odb


.PHONY: check-vt check-channels test-mix-checks test-lockup-check
.PHONY: FORCE synth floorplan place cts route final gds handoff views picture equiv check check-targets test-checks ci-flow excerpts clean-level
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(call stage_db,1_floorplan)
place: $(call stage_db,2_place)
cts: $(call stage_db,3_cts)
route: $(call stage_db,4_route)
final: $(call stage_db,5_final)

# engine views and layout for the top
ifeq ($(LEVEL),houlton_erg)
$(ENGINE_VIEWS)/%:
	$(MAKE) LEVEL=erg_engine GRADE=$(GRADE) BUILD_DIR=$(ENGINE_DIR) views
$(ENGINE_GDS):
	$(MAKE) LEVEL=erg_engine GRADE=$(GRADE) BUILD_DIR=$(ENGINE_DIR) gds
endif

# synthesis
$(NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SDC_SYNTH) $(SDC_SHARED) tools/synth.tcl $(SYNTH_MACRO_LIBS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl $(LOG_DIR)
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_RUN) > $(LOG_DIR)/0_synth.log 2>&1 || (tail -20 $(LOG_DIR)/0_synth.log; exit 1)
	grep -h "FLOW-040" $(LOG_DIR)/0_synth.log || true
	@# A constraint line that synthesis could not run leaves paths untimed.
	@! grep -h "SDC-002" $(LOG_DIR)/0_synth.log

# SRAM views by corner
$(BUILD_DIR)/kit/$(SRAM_NAME)_%.lib: $(SRAM_LIB)
# The memory has one typical view. Each corner reads a copy of its own
# under another library name, since a library is read only once by name.
	mkdir -p $(dir $@)
	sed 's/^library *( *$(SRAM_NAME) *)/library($(SRAM_NAME)_$*)/' $< > $@

# layout stages
$(call stage_db,1_floorplan): $(NETLIST) $(SDC_FUNC) $(SDC_SHARED) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT) flow/stages/1_floorplan.tcl flow/lib.tcl flow/scan.tcl \
                              flow/$(LEVEL)/settings.tcl $(GRADE_SETTINGS) $(VARIANT_SETTINGS) flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl flow/houlton_erg/outline.tcl
$(call stage_db,2_place): $(call stage_db,1_floorplan) flow/stages/2_place.tcl flow/scan.tcl flow/reset_trunks.tcl
$(call stage_db,3_cts): $(call stage_db,2_place) flow/stages/3_cts.tcl
$(call stage_db,4_route): $(call stage_db,3_cts) flow/stages/4_route.tcl
$(call stage_db,5_final): $(call stage_db,4_route) flow/stages/5_final.tcl
$(BUILD_DIR)/%.odb: flow/$(LEVEL)/settings.tcl $(GRADE_SETTINGS) $(VARIANT_SETTINGS) flow/lib.tcl $(PNR_HOOKS)
	mkdir -p $(LOG_DIR)
	STAGE=$* $(PNR_RUN) flow/stages/$*.tcl > $(LOG_DIR)/$*.log 2>&1 || (tail -30 $(LOG_DIR)/$*.log; exit 1)

# GDS
GDS_FILE = $(BUILD_DIR)/6_final.gds
gds: $(GDS_FILE)
$(GDS_FILE): $(call stage_db,5_final) $(GDS_LIBRARIES) flow/stages/6_gds.py
	$(PINNED) klayout -zz -r flow/stages/6_gds.py -rd gds_def=$(BUILD_DIR)/5_final.def -rd gds_out=$@ \
	  -rd gds_top=$(DESIGN_TOP) -rd "gds_lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd "gds_libraries=$(GDS_LIBRARIES)" -rd "gds_black_boxes=$(GDS_BLACK_BOXES)" \
	  > $(LOG_DIR)/6_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_gds.log; exit 1)
	grep "^gds:" $(LOG_DIR)/6_gds.log

# block views
VIEW_STAGE ?= 5_final
VIEW_DIR = $(BUILD_DIR)/views
views: $(VIEW_DIR)/$(DESIGN_TOP)_SS.lib $(VIEW_DIR)/$(DESIGN_TOP)_FF.lib $(VIEW_DIR)/$(DESIGN_TOP)_TT.lib
# The views are made again when they were taken from another stage.
$(VIEW_DIR)/stage: FORCE
	mkdir -p $(VIEW_DIR)
	echo $(VIEW_STAGE) | cmp -s - $@ || echo $(VIEW_STAGE) > $@
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(call stage_db,$(VIEW_STAGE)) $(VIEW_DIR)/stage flow/stages/views.tcl $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)
	VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/stages/views.tcl \
	  > $(LOG_DIR)/views.$*.log 2>&1 || (tail -20 $(LOG_DIR)/views.$*.log; exit 1)
$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DIR)/$(DESIGN_TOP)_SS.lib

# hand-off views
# One folder a level and revision: GDS, netlist, SPEF, the abstract (LEF and
# Liberty at the slow, typical and fast corners) and the SDC of each mode.
# B0's come from the ECO stage on A0's databases, for either grade.
HANDOFF_REVISION ?= a0
HANDOFF_DIR = build/handoff/$(HANDOFF_REVISION)/$(LEVEL)
HANDOFF_STAGE = $(if $(filter b0%,$(HANDOFF_REVISION)),7_eco_b0,5_final)
HANDOFF_GDS = $(if $(filter b0%,$(HANDOFF_REVISION)),$(BUILD_DIR)/7_eco_b0.gds,$(GDS_FILE))
HANDOFF_LIBS = $(foreach corner,SS TT FF,$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
# A grade's functional constraints source the released level's and the
# grade's shared figures, which go along under their own paths.
HANDOFF_SDC_SOURCES = $(if $(GRADE),constraints/$(LEVEL)/func.sdc constraints/$(GRADE)_grade.tcl)
comma = ,
$(BUILD_DIR)/5_final.v $(BUILD_DIR)/5_final.spef: $(call stage_db,5_final)
# Each file goes in with the checksum of what was built, and the folder is
# checked against that list once copied.
HANDOFF_FILES = $(HANDOFF_GDS):$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).lef:$(DESIGN_TOP).lef \
                $(foreach lib,$(HANDOFF_LIBS),$(lib):$(notdir $(lib))) \
                $(BUILD_DIR)/$(HANDOFF_STAGE).v:$(DESIGN_TOP).v $(BUILD_DIR)/$(HANDOFF_STAGE).spef:$(DESIGN_TOP).spef \
                $(SDC_FUNC):$(DESIGN_TOP).func.sdc $(SDC_SCAN):$(DESIGN_TOP).scan.sdc \
                $(foreach sdc,$(HANDOFF_SDC_SOURCES),$(sdc):$(sdc)) \
                $(foreach script,$(HANDOFF_ECO_SCRIPTS),$(script):eco/$(notdir $(script))) \
                $(foreach patch,$(B0_PATCHES),$(patch):eco/$(notdir $(patch))) \
                $(HANDOFF_PIN_ORDER):pin_order/$(notdir $(HANDOFF_PIN_ORDER))
# The ECO scripts and patches of B0, which A0's views go with as well, and
# the pin order: the top's file, or the engine's settings with its pin groups
HANDOFF_ECO_SCRIPTS = flow/stages/7_eco_b0.tcl flow/$(LEVEL)/eco_b0.tcl
HANDOFF_PIN_ORDER = $(if $(filter houlton_erg,$(LEVEL)),flow/pin_order.txt,flow/erg_engine/settings.tcl)
handoff: $(HANDOFF_GDS) $(VIEW_DIR)/$(DESIGN_TOP).lef $(HANDOFF_LIBS) $(BUILD_DIR)/$(HANDOFF_STAGE).v $(BUILD_DIR)/$(HANDOFF_STAGE).spef
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; target=$${pair#*:}; \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $$target) && cp $$source $(HANDOFF_DIR)/$$target || exit 1; \
	  echo "$$(sha256sum < $$source | cut -d ' ' -f 1)  $$target" >> $(HANDOFF_DIR)/SHA256SUMS; \
	done
	cd $(HANDOFF_DIR) && sha256sum --check --quiet SHA256SUMS
	{ echo "$(DESIGN_TOP), revision $(HANDOFF_REVISION), from layout stage $(HANDOFF_STAGE)"; \
	  $(if $(GRADE),echo "speed grade $(GRADE): $(DESIGN_TOP).func.sdc sources $(HANDOFF_SDC_SOURCES)$(comma) copied here under constraints/";) \
	  echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "ECO scripts: flow/stages/7_eco_b0.tcl, flow/$(LEVEL)/eco_b0.tcl (copied under eco/)"; \
	  echo "patches: $(B0_PATCHES) (copied under eco/)"; \
	  echo "pin order: flow/pin_order.txt (top), flow/erg_engine/settings.tcl pin_groups (engine); this level's under pin_order/"; \
	  $(if $(VARIANT),echo "engine variant $(VARIANT): RTL $(filter rtl/$(VARIANT)/%,$(RTL_FILES))";) \
	  echo "integration: doc/integration.rst"; } > $(HANDOFF_DIR)/NOTES.txt
	ls $(HANDOFF_DIR)

# every level and revision
.PHONY: handoff-all
handoff-all:
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine handoff
	$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg VIEW_STAGE=5_final views handoff
	$(B0_ENGINE_MAKE) VIEW_STAGE=7_eco_b0 HANDOFF_REVISION=b0 views handoff
	$(B0_TOP_MAKE) VIEW_STAGE=7_eco_b0 HANDOFF_REVISION=b0 views handoff
	$(FAST_ENGINE_MAKE) HANDOFF_REVISION=a0-fast handoff
	$(FAST_TOP_MAKE) VIEW_STAGE=5_final HANDOFF_REVISION=a0-fast views handoff
	$(FAST_B0_ENGINE_MAKE) VIEW_STAGE=7_eco_b0 HANDOFF_REVISION=b0-fast views handoff
	$(FAST_B0_TOP_MAKE) VIEW_STAGE=7_eco_b0 HANDOFF_REVISION=b0-fast views handoff
	$(MAKE) handoff-compact

# both revisions of the compact engine and its top
.PHONY: handoff-compact
handoff-compact:
	$(COMPACT_ENGINE_MAKE) B0_PATCHES="$(COMPACT_B0_PATCHES)" HANDOFF_REVISION=a0-compact handoff
	$(COMPACT_TOP_MAKE) B0_PATCHES="$(COMPACT_B0_PATCHES)" VIEW_STAGE=5_final HANDOFF_REVISION=a0-compact views handoff
	$(COMPACT_B0_ENGINE_MAKE) VIEW_STAGE=7_eco_b0 HANDOFF_REVISION=b0-compact views handoff
	$(COMPACT_B0_TOP_MAKE) VIEW_STAGE=7_eco_b0 HANDOFF_REVISION=b0-compact views handoff

# layout picture
PICTURE_STAGE ?= 2_place
# about 800 pixels across the die
ifeq ($(LEVEL),houlton_erg)
PICTURE_RESOLUTION ?= 0.75
export PICTURE_LAYERS ?= M2 M3 M4 M5 M6 M7
else
PICTURE_RESOLUTION ?= 0.17
endif
picture: $(call stage_db,$(PICTURE_STAGE))
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE).def PICTURE_FILE=$(BUILD_DIR)/$(PICTURE_STAGE).png \
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/picture.tcl > $(LOG_DIR)/picture.$(PICTURE_STAGE).log 2>&1
	ls $(BUILD_DIR)/$(PICTURE_STAGE).png

# the documents' pictures, from the final layouts
.PHONY: doc-pictures
doc-pictures:
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine PICTURE_STAGE=5_final picture
	cp build/erg_engine/5_final.png doc/engine_layout.png
	$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg PICTURE_STAGE=5_final picture
	cp build/houlton_erg/5_final.png doc/top_layout.png
	$(COMPACT_ENGINE_MAKE) PICTURE_STAGE=5_final picture
	cp build/erg_engine_compact/5_final.png doc/engine_compact_layout.png
	$(COMPACT_TOP_MAKE) PICTURE_STAGE=5_final picture
	cp build/houlton_erg_compact/5_final.png doc/top_compact_layout.png

# equivalence with the RTL
EQUIV_STAGE ?= 2_place
equiv: $(call stage_db,$(EQUIV_STAGE))
	RTL_FILES="$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))" $(EQUIV_RUN) $(BUILD_DIR)/$(EQUIV_STAGE).v $(BUILD_DIR)/equiv/$(EQUIV_STAGE)

# flow checks
CHECK_STAGE ?= 2_place
check_log = $(LOG_DIR)/check.$(CHECK_STAGE).$(1).log
check: $(call stage_db,$(CHECK_STAGE))
	CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(SDC_FUNC) $(PNR_RUN) flow/checks.tcl > $(call check_log,func) 2>&1 \
	  || (grep -E "^(FAIL|Error)" $(call check_log,func); exit 1)
	CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(SDC_SCAN) $(PNR_RUN) flow/checks.tcl > $(call check_log,scan) 2>&1 \
	  || (grep -E "^(FAIL|Error)" $(call check_log,scan); exit 1)
	grep -h "^checks:" $(call check_log,func) $(call check_log,scan)

# floorplan and scan targets
check-targets: $(call stage_db,$(CHECK_STAGE))
	CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) flow/check_targets.tcl > $(call check_log,targets) 2>&1 \
	  || (grep -E "^(FAIL|Error)" $(call check_log,targets); exit 1)
	grep -E "^(utilization|channel taps|pin pitch|chain|lockup|released|targets)" $(call check_log,targets)

# A speed grade's outline and pins must equal the released layout's.
RELEASED_DEF ?= $(if $(GRADE),build/$(LEVEL)/5_final.def)
export CHECK_RELEASED_DEF = $(RELEASED_DEF)
.PHONY: test-released-pins
test-released-pins: $(call stage_db,$(CHECK_STAGE)) $(RELEASED_DEF)
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=tests/cases/flow_moved_pin.tcl \
	  $(PNR_RUN) flow/check_targets.tcl > $(call check_log,moved_pin) 2>&1
	grep -q "^FAIL: pin core_clk at .* differs from the released" $(call check_log,moved_pin)
	grep -h "^FAIL" $(call check_log,moved_pin)

# worst setup path by class of endpoint, and cells by module
.PHONY: report-classes cells-by-module
REPORT_STAGE ?= 2_place
report-classes: $(call stage_db,$(REPORT_STAGE))
	REPORT_STAGE=$(REPORT_STAGE) $(PNR_RUN) flow/report_classes.tcl > $(LOG_DIR)/classes.$(REPORT_STAGE).log 2>&1 \
	  || (tail -20 $(LOG_DIR)/classes.$(REPORT_STAGE).log; exit 1)
	sed -n '/^class,/,$$p' $(LOG_DIR)/classes.$(REPORT_STAGE).log | tee $(BUILD_DIR)/reports/classes.$(REPORT_STAGE).csv
cells-by-module: $(NETLIST)
	python3 flow/cells_by_module.py $(NETLIST) $(CELL_LEFS) $(SRAM_LEF) | tee $(SYNTH_DIR)/cells_by_module.csv

# spare groups
.PHONY: check-spares
$(call stage_db,2_place): flow/spares.tcl
# A0 uses no spare. B0 may use one flop and ten gates in the engine, and
# twenty gates at the top.
SPARE_BUDGET_erg_engine = $(if $(filter 7_eco_b0,$(CHECK_STAGE)),1 10,0 0)
SPARE_BUDGET_houlton_erg = $(if $(filter 7_eco_b0,$(CHECK_STAGE)),0 20,0 0)
SPARE_BUDGET ?= $(SPARE_BUDGET_$(LEVEL))
check-spares: $(call stage_db,$(CHECK_STAGE))
	CHECK_STAGE=$(CHECK_STAGE) CHECK_SPARE_BUDGET="$(SPARE_BUDGET)" $(PNR_RUN) flow/check_spares.tcl > $(call check_log,spares) 2>&1 \
	  || (grep -E "^(FAIL|Error)" $(call check_log,spares); exit 1)
	grep -E "^(spare|status spare)" $(call check_log,spares)

# The budget check fails on a budget below B0's use.
.PHONY: test-spare-budget
test-spare-budget: $(call stage_db,$(CHECK_STAGE))
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_SPARE_BUDGET="0 1" $(PNR_RUN) flow/check_spares.tcl > $(call check_log,spare_budget) 2>&1
	grep -q "^FAIL: .* spare gates in use, over the budget of 1" $(call check_log,spare_budget)
	grep -h "^FAIL" $(call check_log,spare_budget)

# revision B0
# The patch goes onto a copy of the RTL, and the ECO reads the routed A0
# database, so B0 takes a build folder of its own.
A0_DIR ?= build/$(LEVEL)
A0_GDS = $(A0_DIR)/6_final.gds
PYTHON_EXE ?= python3
B0_RTL_DIR = build/b0
B0_PATCHES = eco/erg_engine_b0.patch eco/houlton_erg_b0.patch
B0_RTL_FILES = $(addprefix $(B0_RTL_DIR)/,$(RTL_FILES))
export A0_DIR
ifneq ($(filter-out b0-layouts,$(filter b0-%,$(MAKECMDGOALS))),)
ifeq ($(abspath $(BUILD_DIR)),$(abspath $(A0_DIR)))
$(error revision B0 needs a build folder other than A0_DIR)
endif
endif

.PHONY: b0-rtl b0-eco b0-equiv b0-gds b0-base-layers
b0-rtl: $(B0_RTL_DIR)/applied
# Both levels' patches go onto one copy, which the bench of B0 reads too.
$(B0_RTL_DIR)/applied: $(B0_PATCHES) $(RTL_FILES)
	rm -rf $(B0_RTL_DIR) && mkdir -p $(B0_RTL_DIR)
	cp -r rtl $(B0_RTL_DIR)/
	for patch in $(B0_PATCHES); do patch -p1 -d $(B0_RTL_DIR) < $$patch || exit 1; done
	touch $@

$(call stage_db,7_eco_b0): $(A0_DIR)/5_final.odb $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) flow/stages/7_eco_b0.tcl flow/$(LEVEL)/eco_b0.tcl flow/spares.tcl \
                          flow/spare_use.tcl
b0-eco: $(call stage_db,7_eco_b0)
	cat $(BUILD_DIR)/reports/7_eco_b0.summary.txt

b0-equiv: b0-rtl $(call stage_db,7_eco_b0)
	$(MAKE) RTL_FILES="$(B0_RTL_FILES)" synth
	RTL_FILES="$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))" $(EQUIV_RUN) \
	  $(BUILD_DIR)/7_eco_b0.proof.v $(BUILD_DIR)/equiv/7_eco_b0

b0-gds: $(BUILD_DIR)/7_eco_b0.gds
$(BUILD_DIR)/7_eco_b0.gds: $(call stage_db,7_eco_b0) $(GDS_LIBRARIES) flow/stages/6_gds.py
	$(PINNED) klayout -zz -r flow/stages/6_gds.py -rd gds_def=$(BUILD_DIR)/7_eco_b0.def -rd gds_out=$@ \
	  -rd gds_top=$(DESIGN_TOP) -rd "gds_lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd "gds_libraries=$(GDS_LIBRARIES)" -rd "gds_black_boxes=$(GDS_BLACK_BOXES)" \
	  > $(LOG_DIR)/7_eco_b0.gds.log 2>&1 || (tail -20 $(LOG_DIR)/7_eco_b0.gds.log; exit 1)
	grep "^gds:" $(LOG_DIR)/7_eco_b0.gds.log

# Base layers of B0 against A0, by the DEF's cells and by the GDS below M1.
# Both checks are seen to fail first on a damaged copy of B0, whose spare
# cells are found by master, since the spare groups differ between layouts.
b0-base-layers: $(call stage_db,7_eco_b0) $(BUILD_DIR)/7_eco_b0.gds
	python3 tests/cases/eco_damaged_base.py $(BUILD_DIR)/7_eco_b0.def $(BUILD_DIR)/7_eco_b0.damaged.def \
	  > $(LOG_DIR)/check.base_layers.damaged.cells
	! python3 flow/check_base_layers.py $(A0_DIR)/5_final.def $(BUILD_DIR)/7_eco_b0.damaged.def \
	  > $(LOG_DIR)/check.base_layers.damaged.log
	set -- $$(cat $(LOG_DIR)/check.base_layers.damaged.cells); test $$# -eq 3 && \
	grep -q "^FAIL: cell $$1 is $${2%x1}x2_ASAP7_75t_R, not $${2}_ASAP7_75t_R" $(LOG_DIR)/check.base_layers.damaged.log && \
	grep -q "^FAIL: cell $$3 is at 1080 1080 " $(LOG_DIR)/check.base_layers.damaged.log
	python3 flow/check_base_layers.py $(A0_DIR)/5_final.def $(BUILD_DIR)/7_eco_b0.def
	$(PYTHON_EXE) tests/cases/gds_damaged_base.py $(BUILD_DIR)/7_eco_b0.gds $(BUILD_DIR)/7_eco_b0.damaged.gds $(DESIGN_TOP)
	! $(PYTHON_EXE) flow/check_gds_base.py $(A0_GDS) $(BUILD_DIR)/7_eco_b0.damaged.gds --top $(DESIGN_TOP) \
	  > $(LOG_DIR)/check.gds_base.damaged.log
	grep -q "^FAIL: cell $(DESIGN_TOP) differs on layer 7/0" $(LOG_DIR)/check.gds_base.damaged.log
	grep -q "^FAIL: cell $(DESIGN_TOP): .* is not in the changed layout" $(LOG_DIR)/check.gds_base.damaged.log
	$(PYTHON_EXE) flow/check_gds_base.py $(A0_GDS) $(BUILD_DIR)/7_eco_b0.gds --top $(DESIGN_TOP)

# threshold mix and, at the top, the channels between engines
check-vt: $(call stage_db,$(CHECK_STAGE))
	python3 flow/check_vt.py $(BUILD_DIR)/$(CHECK_STAGE).def

check-channels: $(call stage_db,$(CHECK_STAGE))
	python3 flow/check_channels.py $(BUILD_DIR)/$(CHECK_STAGE).def $(ENGINE_VIEWS)/erg_engine.lef

# both checks fail on a tighter bound than the specification's
test-mix-checks: $(call stage_db,$(CHECK_STAGE))
	! python3 flow/check_vt.py --limit 1 $(BUILD_DIR)/$(CHECK_STAGE).def
	! python3 flow/check_channels.py --max-channel 5 $(BUILD_DIR)/$(CHECK_STAGE).def $(ENGINE_VIEWS)/erg_engine.lef

# checks on damaged inputs
test-checks: $(call stage_db,$(CHECK_STAGE))
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=tests/cases/flow_damaged_floorplan.tcl \
	  $(PNR_RUN) flow/check_targets.tcl > $(call check_log,damaged) 2>&1
	grep -q "^FAIL: bank a0 is R0, not MY" $(call check_log,damaged)
	grep -q "^FAIL: pin in_start is off its edge" $(call check_log,damaged)
	grep -q "^FAIL: chain scan_in.1. does not reach scan_out.1." $(call check_log,damaged)
	grep -q "^FAIL: channel of pair 1 has [0-9]* row segments without a tap" $(call check_log,damaged)
	grep -q "^FAIL: pins along the bottom edge stand 0.144 um apart, under 0.72" $(call check_log,damaged)
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=tests/cases/flow_unmatched.sdc \
	  $(PNR_RUN) flow/checks.tcl > $(call check_log,unmatched) 2>&1
	grep -q "^FAIL: constraint query matches nothing: get_ports" $(call check_log,unmatched)
	grep -q "^FAIL: .* input ports missing set_input_delay" $(call check_log,unmatched)
	grep -q "^FAIL: .* unconstrained endpoints" $(call check_log,unmatched)
	grep -h "^FAIL" $(call check_log,damaged) $(call check_log,unmatched)

# the lockup latch check on a damaged top
test-lockup-check: $(call stage_db,$(CHECK_STAGE))
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=tests/cases/scan_damaged_lockup.tcl \
	  $(PNR_RUN) flow/check_targets.tcl > $(call check_log,lockup) 2>&1
	grep -q "^FAIL: hand-over u_engine3/scan_out.2. has 0 lockup latches" $(call check_log,lockup)
	grep -q "^FAIL: lockup latch .* is not clocked from u_engine5/ring_clk" $(call check_log,lockup)
	grep -h "^FAIL" $(call check_log,lockup)

# flat timing of the final layouts
.PHONY: flat-timing signoff
FLAT_DIR ?= build/flat$(GRADE_SUFFIX)
FLAT_ENGINE_DIR ?= $(patsubst %/views,%,$(ENGINE_VIEWS))
FLAT_TOP_DIR ?= build/houlton_erg$(GRADE_SUFFIX)
FLAT_SDC_DIR ?= constraints/houlton_erg
export FLAT_STAGE ?= 5_final
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; \
	for run in func.ss func.ff scan.ss scan.ff; do \
	  sdc=$(FLAT_SDC_DIR)/$${run%.*}.sdc; [ $${run%.*} = func ] && sdc=$(FLAT_SDC_DIR)/func$(GRADE_SUFFIX).sdc; \
	  FLAT_MODE=$${run%.*} FLAT_CORNER=$${run#*.} FLAT_SDC=$$sdc FLAT_DIR=$(FLAT_DIR) \
	  FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_MACRO_LIBS="$(SRAM_LIB)" FLAT_MACRO_LEFS="$(SRAM_LEF)" \
	    $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
	  grep -hE "^(FAIL|Error|flat)" $(FLAT_DIR)/$$run.log; \
	  grep -q "^flat $$run setup" $(FLAT_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# the 1.15 GHz grade of both levels, in build folders of their own
FAST_ENGINE_MAKE = $(MAKE) LEVEL=erg_engine GRADE=fast BUILD_DIR=build/erg_engine_fast
FAST_TOP_MAKE = $(MAKE) LEVEL=houlton_erg GRADE=fast BUILD_DIR=build/houlton_erg_fast

# revision B0 of both levels from A0's routed databases, of either grade
# (make b0-layouts GRADE=fast for the 1.15 GHz grade's)
b0_engine_dir = build/erg_engine$(if $(1),_$(1))_b0
b0_engine_make = $(MAKE) LEVEL=erg_engine GRADE=$(1) BUILD_DIR=$(call b0_engine_dir,$(1)) A0_DIR=build/erg_engine$(if $(1),_$(1))
b0_top_make = $(MAKE) LEVEL=houlton_erg GRADE=$(1) BUILD_DIR=build/houlton_erg$(if $(1),_$(1))_b0 A0_DIR=build/houlton_erg$(if $(1),_$(1)) \
              ENGINE_VIEWS=$(call b0_engine_dir,$(1))/views ENGINE_GDS=$(call b0_engine_dir,$(1))/7_eco_b0.gds
B0_ENGINE_DIR = $(call b0_engine_dir,)
B0_ENGINE_MAKE = $(call b0_engine_make,)
B0_TOP_MAKE = $(call b0_top_make,)
FAST_B0_ENGINE_MAKE = $(call b0_engine_make,fast)
FAST_B0_TOP_MAKE = $(call b0_top_make,fast)
.PHONY: b0-layouts
b0-layouts:
	$(call b0_engine_make,$(GRADE)) b0-eco b0-gds b0-base-layers
	$(call b0_engine_make,$(GRADE)) VIEW_STAGE=7_eco_b0 views
	$(call b0_top_make,$(GRADE)) b0-eco b0-gds b0-base-layers
	$(call b0_engine_make,$(GRADE)) b0-equiv
	$(call b0_top_make,$(GRADE)) b0-equiv

# The whole sign-off, in three phases. First every layout: both levels of A0
# to GDS, B0 by ECO on them, the same for the 1.15 GHz grade, and the
# compact engine's A0 and B0, one level at a time. Then the proofs, alone on
# the machine, since a solver that shares its cores can reach its time
# limit. Then the project's other steps (comparisons with earlier releases,
# checks, scan shift, benches and flat timing) in one lane on
# SIGNOFF_PROJECT_CPUS, side by side with the sign-off command on the twelve
# configurations on SIGNOFF_RUN_CPUS, SIGNOFF_RUNS runs at a time on
# SIGNOFF_JOBS cores each. A top's run starts once its engine's run has
# ended, since the top's levels check takes only an engine GDS that a run of
# the engine has judged. Every step runs, and the summary names those that
# failed; each lane's and run's output goes to build/signoff-lanes/. make
# signoff and make release hold build/signoff.lock, so that neither starts
# beside the other.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG = build/signoff-summary.txt
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_JOBS ?= 3
SIGNOFF_RUNS ?= 4
SIGNOFF_RUN_CPUS ?= 0-11
SIGNOFF_PROJECT_CPUS ?= 12-14
SIGNOFF_PROJECT_THREADS ?= 3
SIGNOFF_PROOF_CPUS ?= 0-14
signoff_step = { echo "== $(1)"; start=$$(date +%s); if $(2); then verdict=pass; else verdict=FAIL; failed=1; fi; \
                 echo "$(1): $$verdict, $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOG); }
SIGNOFF_ENGINES = erg_engine erg_engine_b0 erg_engine_fast erg_engine_fast_b0 erg_engine_compact erg_engine_compact_b0
SIGNOFF_TOPS = $(patsubst erg_engine%,houlton_erg%,$(SIGNOFF_ENGINES))
SIGNOFF_CONFIGS = $(SIGNOFF_ENGINES) $(SIGNOFF_TOPS)
SIGNOFF_RUN_TARGETS = $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
SIGNOFF_STEP_COUNT = $(words $(SIGNOFF_CONFIGS) $(SIGNOFF_LAYOUT_STEPS) $(SIGNOFF_PROOF_STEPS) $(SIGNOFF_PROJECT_STEPS) \
                             $(SIGNOFF_POWER_STEPS))

.PHONY: signoff-layouts signoff-proofs signoff-project signoff-lanes $(SIGNOFF_RUN_TARGETS)
signoff:
	mkdir -p build && : > $(SIGNOFF_LOG)
	flock -n $(SIGNOFF_LOCK) $(MAKE) --no-print-directory signoff-phases

.PHONY: signoff-phases
signoff-phases:
	failed=0; \
	$(MAKE) --no-print-directory signoff-layouts || failed=1; \
	$(MAKE) --no-print-directory signoff-proofs || failed=1; \
	$(MAKE) --no-print-directory signoff-lanes || failed=1; \
	$(MAKE) --no-print-directory signoff-power || failed=1; \
	cat $(SIGNOFF_LOG); \
	steps=$$(grep -c ': \(pass\|FAIL\), [0-9]* s$$' $(SIGNOFF_LOG)); \
	echo "$$steps steps, $$(grep -c ': FAIL, ' $(SIGNOFF_LOG)) failed"; \
	[ $$steps -eq $(SIGNOFF_STEP_COUNT) ] \
	  || { echo "FAIL: the summary has $$steps steps, not $(SIGNOFF_STEP_COUNT)"; failed=1; }; \
	exit $$failed

# step counts for the summary's check: one word a step
SIGNOFF_LAYOUT_STEPS = engine top B0 grade-engine grade-top grade-B0 compact compact-B0
signoff-layouts:
	failed=0; \
	$(call signoff_step,engine layout,$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine gds views); \
	$(call signoff_step,top layout,$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg gds); \
	$(call signoff_step,B0 layouts,$(MAKE) b0-layouts); \
	$(call signoff_step,grade engine layout,$(FAST_ENGINE_MAKE) gds views); \
	$(call signoff_step,grade top layout,$(FAST_TOP_MAKE) gds); \
	$(call signoff_step,grade B0 layouts,$(MAKE) GRADE=fast b0-layouts); \
	$(call signoff_step,compact layouts,$(MAKE) compact-layouts); \
	$(call signoff_step,compact B0 layouts,$(MAKE) compact-b0-layouts); \
	exit $$failed

# the proofs, one at a time, each on every core
SIGNOFF_PROOF_STEPS = overrun compact-overrun compact-arithmetic
signoff-proofs:
	failed=0; \
	$(call signoff_step,overrun proof,$(MAKE) CPUS=$(SIGNOFF_PROOF_CPUS) proofs); \
	$(call signoff_step,compact overrun proof,$(MAKE) CPUS=$(SIGNOFF_PROOF_CPUS) compact-overrun-proof); \
	$(call signoff_step,compact arithmetic proofs,$(MAKE) CPUS=$(SIGNOFF_PROOF_CPUS) COMPACT_PRODUCT_JOBS=12 compact-proofs); \
	exit $$failed

# the compact engine's power by module and branch, from the sign-off runs
SIGNOFF_POWER_STEPS = power-compare
.PHONY: signoff-power
signoff-power:
	failed=0; \
	$(call signoff_step,compact power against release 1.4 and the released engine,$(MAKE) power-compare); \
	exit $$failed

# The project's lane runs pinned to its own cores, and its tools take
# those cores through CPUS; the sign-off runs take the others.
signoff-lanes:
	mkdir -p build/signoff-lanes
	$(MAKE) --no-print-directory -j $$(( $(SIGNOFF_RUNS) + 1 )) signoff-project $(SIGNOFF_RUN_TARGETS)

# A run's target ends well whatever its verdict, so that its top still
# runs; the summary keeps the verdict.
$(SIGNOFF_RUN_TARGETS): signoff-run-%:
	failed=0; \
	$(call signoff_step,sign-off $*,taskset -c $(SIGNOFF_RUN_CPUS) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)) \
	  > build/signoff-lanes/$*.log 2>&1

$(foreach top,$(SIGNOFF_TOPS),$(eval signoff-run-$(top): signoff-run-$(patsubst houlton_erg%,erg_engine%,$(top))))

SIGNOFF_PROJECT_STEPS = 1.2 power grade-power engine top engine-scan top-scan B0-engine B0-top B0-engine-scan B0-top-scan \
                        grade-engine grade-top grade-engine-scan \
                        grade-top-scan grade-B0-engine grade-B0-top grade-B0-engine-scan grade-B0-top-scan bench-A0 bench-B0 \
                        engine-bench bench-periods node-fault gate-faults lint four-state grade-four-state \
                        grade-B0-bench grade-B0-four-state flat B0-flat grade-flat grade-B0-flat 1.3 \
                        compact-checks compact-benches compact-flat compact-B0-checks compact-B0-benches compact-B0-flat \
                        compact-B0-hunk compact-frozen
signoff-project:
	taskset -c $(SIGNOFF_PROJECT_CPUS) $(MAKE) --no-print-directory CPUS=$(SIGNOFF_PROJECT_CPUS) THREADS=$(SIGNOFF_PROJECT_THREADS) \
	  BENCH_JOBS=$(SIGNOFF_PROJECT_THREADS) signoff-project-steps

.PHONY: signoff-project-steps
signoff-project-steps:
	{ failed=0; \
	$(call signoff_step,engines and top floorplans against release 1.2,$(MAKE) compare-1.2); \
	$(call signoff_step,power sources,python3 flow/update_power_sources.py --check build/houlton_erg/5_final.def signoff/houlton_erg.toml signoff/houlton_erg_b0.toml); \
	$(call signoff_step,grade power sources,python3 flow/update_power_sources.py --check build/houlton_erg_fast/5_final.def signoff/houlton_erg_fast.toml signoff/houlton_erg_fast_b0.toml); \
	$(call signoff_step,engine checks,$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine CHECK_STAGE=5_final check-spares check-targets check-vt); \
	$(call signoff_step,top checks,$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg CHECK_STAGE=5_final check-spares check-targets check-vt check-channels test-lockup-check); \
	$(call signoff_step,engine scan shift,$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine SCAN_STAGE=5_final scan-shift); \
	$(call signoff_step,top scan shift,$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg SCAN_STAGE=5_final scan-shift); \
	$(call signoff_step,B0 engine checks,$(B0_ENGINE_MAKE) CHECK_STAGE=7_eco_b0 check-spares test-spare-budget check-targets check-vt); \
	$(call signoff_step,B0 top checks,$(B0_TOP_MAKE) CHECK_STAGE=7_eco_b0 check-spares check-targets check-vt check-channels test-lockup-check); \
	$(call signoff_step,B0 engine scan shift,$(B0_ENGINE_MAKE) SCAN_STAGE=7_eco_b0 SCAN_LOG_DIR=build/erg_engine/logs scan-shift); \
	$(call signoff_step,B0 top scan shift,$(B0_TOP_MAKE) SCAN_STAGE=7_eco_b0 SCAN_LOG_DIR=build/houlton_erg/logs \
	  SCAN_ENGINE_DIR=build/erg_engine_b0 SCAN_ENGINE_LOG_DIR=build/erg_engine/logs scan-shift); \
	$(call signoff_step,grade engine checks,$(FAST_ENGINE_MAKE) CHECK_STAGE=5_final check-spares check-targets check-vt test-released-pins); \
	$(call signoff_step,grade top checks,$(FAST_TOP_MAKE) CHECK_STAGE=5_final check-spares check-targets check-vt check-channels test-lockup-check test-released-pins); \
	$(call signoff_step,grade engine scan shift,$(FAST_ENGINE_MAKE) SCAN_STAGE=5_final scan-shift); \
	$(call signoff_step,grade top scan shift,$(FAST_TOP_MAKE) SCAN_STAGE=5_final SCAN_ENGINE_DIR=build/erg_engine_fast scan-shift); \
	$(call signoff_step,grade B0 engine checks,$(FAST_B0_ENGINE_MAKE) CHECK_STAGE=7_eco_b0 check-spares test-spare-budget check-targets check-vt); \
	$(call signoff_step,grade B0 top checks,$(FAST_B0_TOP_MAKE) CHECK_STAGE=7_eco_b0 check-spares check-targets check-vt check-channels test-lockup-check); \
	$(call signoff_step,grade B0 engine scan shift,$(FAST_B0_ENGINE_MAKE) SCAN_STAGE=7_eco_b0 SCAN_LOG_DIR=build/erg_engine_fast/logs scan-shift); \
	$(call signoff_step,grade B0 top scan shift,$(FAST_B0_TOP_MAKE) SCAN_STAGE=7_eco_b0 SCAN_LOG_DIR=build/houlton_erg_fast/logs \
	  SCAN_ENGINE_DIR=build/erg_engine_fast_b0 SCAN_ENGINE_LOG_DIR=build/erg_engine_fast/logs scan-shift); \
	$(call signoff_step,bench A0,$(MAKE) bench); \
	$(call signoff_step,bench B0,$(MAKE) bench-b0); \
	$(call signoff_step,engine bench A0 and B0,$(MAKE) bench-engine bench-engine-b0); \
	$(call signoff_step,bench at 0.943 and 0.870 ns,$(MAKE) bench-periods); \
	$(call signoff_step,B0 ring-node fault,$(MAKE) b0-node-fault); \
	$(call signoff_step,clock-gate faults,$(MAKE) gate-mutants); \
	$(call signoff_step,lint,$(MAKE) test-lint); \
	$(call signoff_step,four-state run,$(MAKE) xcheck); \
	$(call signoff_step,grade four-state run,$(MAKE) xcheck BENCH_PERIOD_NS=0.870 BENCH_DIR=build/bench-fast); \
	$(call signoff_step,grade B0 bench at 0.870 ns,$(MAKE) BENCH_PERIOD_NS=0.870 BENCH_DIR=build/bench-fast bench-b0 bench-engine-b0 b0-node-fault); \
	$(call signoff_step,grade B0 four-state run,$(MAKE) xcheck-b0 BENCH_PERIOD_NS=0.870 BENCH_DIR=build/bench-fast); \
	$(call signoff_step,flat timing,$(MAKE) flat-timing); \
	$(call signoff_step,B0 flat timing,$(MAKE) FLAT_DIR=build/flat_b0 FLAT_STAGE=7_eco_b0 \
	  FLAT_ENGINE_DIR=build/erg_engine_b0 FLAT_TOP_DIR=build/houlton_erg_b0 flat-timing); \
	$(call signoff_step,grade flat timing,$(MAKE) GRADE=fast flat-timing); \
	$(call signoff_step,grade B0 flat timing,$(MAKE) GRADE=fast FLAT_DIR=build/flat_fast_b0 FLAT_STAGE=7_eco_b0 \
	  FLAT_ENGINE_DIR=build/erg_engine_fast_b0 FLAT_TOP_DIR=build/houlton_erg_fast_b0 flat-timing); \
	$(call signoff_step,grade B0 engine against release 1.3,$(MAKE) compare-1.3); \
	$(compact_project_steps) \
	exit $$failed; } > build/signoff-lanes/project.log 2>&1

# The compact engine's steps. In make signoff, its layouts join the first
# phase, its project steps the project's lane and its four sign-off runs the
# runs beside it. make signoff-compact runs them alone, one at a time: both
# revisions' layouts, the project's checks on them, every bench run, the
# clock-gate faults and the arithmetic proofs, flat timing, the proof that
# fails without the compact B0 hunk, and the sign-off command on the four
# configurations, each engine's before its top's.
compact_project_steps = \
	$(call signoff_step,compact checks,$(MAKE) compact-checks); \
	$(call signoff_step,compact benches,$(MAKE) compact-bench-runs); \
	$(call signoff_step,compact flat timing,$(MAKE) compact-flat-timing); \
	$(call signoff_step,compact B0 checks,$(MAKE) compact-b0-checks); \
	$(call signoff_step,compact B0 benches,$(MAKE) compact-b0-benches); \
	$(call signoff_step,compact B0 flat timing,$(MAKE) compact-b0-flat-timing); \
	$(call signoff_step,compact B0 proof without the compact hunk,$(MAKE) compact-b0-hunk-test); \
	$(call signoff_step,compact outlines against release 1.4,$(MAKE) compact-frozen);
COMPACT_CONFIGS = erg_engine_compact houlton_erg_compact erg_engine_compact_b0 houlton_erg_compact_b0
.PHONY: signoff-compact
signoff-compact: SIGNOFF_LOG = build/signoff-compact-summary.txt
signoff-compact:
	mkdir -p build && : > $(SIGNOFF_LOG)
	failed=0; \
	$(call signoff_step,compact layouts,$(MAKE) compact-layouts); \
	$(call signoff_step,compact B0 layouts,$(MAKE) compact-b0-layouts); \
	$(call signoff_step,compact overrun proof,$(MAKE) compact-overrun-proof); \
	$(call signoff_step,compact arithmetic proofs,$(MAKE) compact-proofs); \
	$(compact_project_steps) \
	for config in $(COMPACT_CONFIGS); do \
	  $(call signoff_step,sign-off $$config,signoff run signoff/$$config.toml $(SIGNOFF_FLAGS)); \
	done; \
	cat $(SIGNOFF_LOG); exit $$failed

# Release: the sign-off command's release bars on all twelve configurations,
# which also compare the figures with the committed record, so it follows a
# make signoff SIGNOFF_FLAGS=--record whose record is committed. It starts
# only after a make signoff in the same build whose summary holds every
# step and no failure, and never beside one (build/signoff.lock). The runs
# go side by side as in make signoff, each top after its engine;
# RELEASE_CONFIGS takes a subset.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)
RELEASE_RUN_TARGETS = $(addprefix release-run-,$(SIGNOFF_CONFIGS))
.PHONY: release release-runs $(RELEASE_RUN_TARGETS)
release:
	mkdir -p build
	flock -n $(SIGNOFF_LOCK) $(MAKE) --no-print-directory release-runs \
	  || { echo "FAIL: make release did not run; a make signoff or release holds $(SIGNOFF_LOCK), or a run failed"; exit 1; }

release-runs:
	test -f $(SIGNOFF_LOG) || { echo "FAIL: no $(SIGNOFF_LOG): make signoff has not run in this build"; exit 1; }
	steps=$$(grep -c ': \(pass\|FAIL\), [0-9]* s$$' $(SIGNOFF_LOG)); \
	[ $$steps -eq $(SIGNOFF_STEP_COUNT) ] && ! grep -q ': FAIL, ' $(SIGNOFF_LOG) \
	  || { echo "FAIL: $(SIGNOFF_LOG) holds $$steps of $(SIGNOFF_STEP_COUNT) steps, or a failure"; exit 1; }
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_RUNS) $(addprefix release-run-,$(RELEASE_CONFIGS))

$(RELEASE_RUN_TARGETS): release-run-%:
	signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out build/signoff/release-$* \
	  > build/release-$*.log 2>&1; status=$$?; tail -n 1 build/release-$*.log; exit $$status

$(foreach top,$(SIGNOFF_TOPS),$(eval release-run-$(top): $(if $(filter $(patsubst houlton_erg%,erg_engine%,$(top)),$(RELEASE_CONFIGS)),release-run-$(patsubst houlton_erg%,erg_engine%,$(top)))))

# Proof that the top never raises an engine's overrun, and the same proof on
# a timer that aligns at once, which must not pass. The wall-clock limit
# (limited_sby in formal/compact.mk) serves the compact engine's copy too.
FORMAL_DIR = build/formal
OVERRUN_TIME_LIMIT = 900
.PHONY: proofs
proofs:
	mkdir -p $(FORMAL_DIR)/damaged
	sed 's/assign apply = (accept && (!running || boundary || ended)) ||/assign apply = accept ||/' rtl/erg_symbol_timer.sv \
	  > $(FORMAL_DIR)/damaged/erg_symbol_timer.sv
	! cmp -s rtl/erg_symbol_timer.sv $(FORMAL_DIR)/damaged/erg_symbol_timer.sv
	sed 's#^rtl/erg_symbol_timer.sv#$(FORMAL_DIR)/damaged/erg_symbol_timer.sv#' formal/overrun.sby > $(FORMAL_DIR)/damaged/overrun.sby
	$(call limited_sby,$(OVERRUN_TIME_LIMIT),$(FORMAL_DIR)/damaged.log,-d $(FORMAL_DIR)/damaged/run $(FORMAL_DIR)/damaged/overrun.sby); \
	  test $$sby_status -ne 0
	grep -E "DONE \((UNKNOWN|FAIL)" $(FORMAL_DIR)/damaged.log
	$(call limited_sby,$(OVERRUN_TIME_LIMIT),$(FORMAL_DIR)/overrun.log,-d $(FORMAL_DIR)/overrun formal/overrun.sby); \
	  test $$sby_status -eq 0 || { tail -n 20 $(FORMAL_DIR)/overrun.log; exit 1; }
	grep "DONE (PASS, rc=0)" $(FORMAL_DIR)/overrun.log

# The engines of releases 1.2 and 1.3 and the tops' floorplans, against
# those builds, made again from each release's commit in a clone of this
# repository. The engines must equal them, DEF byte for byte and GDS with
# dates cleared. The tops' RTL has changed since, so only their die area,
# pins and engine places must stay. Each comparison is seen to fail first
# on a damaged copy: the grade's B0 engine in place of its A0 engine, and
# the other way round.
RELEASE_1_2 = 3edb447
REFERENCE_1_2_DIR = build/reference-1.2
COMPARED_1_2_ENGINES = erg_engine/5_final.def erg_engine/6_final.gds erg_engine_fast/5_final.def erg_engine_fast/6_final.gds
FROZEN_1_2_TOPS = houlton_erg/5_final.def houlton_erg_fast/5_final.def
.PHONY: compare-1.2
$(REFERENCE_1_2_DIR)/built:
	rm -rf $(REFERENCE_1_2_DIR) && git clone -q . $(REFERENCE_1_2_DIR) && git -C $(REFERENCE_1_2_DIR) checkout -q $(RELEASE_1_2)
	mkdir -p $(REFERENCE_1_2_DIR)/build
	$(MAKE) -C $(REFERENCE_1_2_DIR) LEVEL=erg_engine BUILD_DIR=build/erg_engine gds views
	$(MAKE) -C $(REFERENCE_1_2_DIR) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg gds
	$(MAKE) -C $(REFERENCE_1_2_DIR) LEVEL=erg_engine GRADE=fast BUILD_DIR=build/erg_engine_fast gds views
	$(MAKE) -C $(REFERENCE_1_2_DIR) LEVEL=houlton_erg GRADE=fast BUILD_DIR=build/houlton_erg_fast gds
	touch $@
compare-1.2: $(REFERENCE_1_2_DIR)/built
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine gds views
	$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg gds
	$(FAST_ENGINE_MAKE) gds views
	$(FAST_TOP_MAKE) gds
	$(FAST_B0_ENGINE_MAKE) b0-eco b0-gds
	mkdir -p build/damaged/erg_engine_fast
	cp build/erg_engine_fast_b0/7_eco_b0.def build/damaged/erg_engine_fast/5_final.def
	cp build/erg_engine_fast_b0/7_eco_b0.gds build/damaged/erg_engine_fast/6_final.gds
	! python3 flow/compare_layouts.py build build/damaged erg_engine_fast/5_final.def erg_engine_fast/6_final.gds \
	  > build/damaged/compare-1.2.log
	grep -q "^FAIL: erg_engine_fast/5_final.def differs" build/damaged/compare-1.2.log
	grep -q "^FAIL: erg_engine_fast/6_final.gds differs" build/damaged/compare-1.2.log
	mkdir -p build/damaged/houlton_erg
	cp build/houlton_erg_compact/5_final.def build/damaged/houlton_erg/5_final.def
	! python3 flow/check_frozen_floorplan.py $(REFERENCE_1_2_DIR)/build build/damaged houlton_erg/5_final.def \
	  > build/damaged/frozen-1.2.log
	grep -q "^FAIL: houlton_erg/5_final.def: die area" build/damaged/frozen-1.2.log
	status=0; \
	python3 flow/compare_layouts.py $(REFERENCE_1_2_DIR)/build build $(COMPARED_1_2_ENGINES) > build/compare-1.2.txt || status=1; \
	python3 flow/check_frozen_floorplan.py $(REFERENCE_1_2_DIR)/build build $(FROZEN_1_2_TOPS) >> build/compare-1.2.txt || status=1; \
	cat build/compare-1.2.txt; exit $$status

# The grade's B0 engine against release 1.3's.
RELEASE_1_3 = 82330f5
REFERENCE_1_3_DIR = build/reference-1.3
COMPARED_1_3_ENGINES = erg_engine_fast_b0/7_eco_b0.def erg_engine_fast_b0/7_eco_b0.gds
.PHONY: compare-1.3
$(REFERENCE_1_3_DIR)/built:
	rm -rf $(REFERENCE_1_3_DIR) && git clone -q . $(REFERENCE_1_3_DIR) && git -C $(REFERENCE_1_3_DIR) checkout -q $(RELEASE_1_3)
	mkdir -p $(REFERENCE_1_3_DIR)/build
	$(MAKE) -C $(REFERENCE_1_3_DIR) LEVEL=erg_engine GRADE=fast BUILD_DIR=build/erg_engine_fast gds views
	$(MAKE) -C $(REFERENCE_1_3_DIR) LEVEL=erg_engine GRADE=fast BUILD_DIR=build/erg_engine_fast_b0 \
	  A0_DIR=build/erg_engine_fast b0-eco b0-gds
	touch $@
compare-1.3: $(REFERENCE_1_3_DIR)/built
	$(FAST_B0_ENGINE_MAKE) b0-eco b0-gds
	mkdir -p build/damaged/erg_engine_fast_b0
	cp build/erg_engine_fast/5_final.def build/damaged/erg_engine_fast_b0/7_eco_b0.def
	cp build/erg_engine_fast/6_final.gds build/damaged/erg_engine_fast_b0/7_eco_b0.gds
	! python3 flow/compare_layouts.py build build/damaged $(COMPARED_1_3_ENGINES) > build/damaged/compare-1.3.log
	grep -q "^FAIL: erg_engine_fast_b0/7_eco_b0.def differs" build/damaged/compare-1.3.log
	grep -q "^FAIL: erg_engine_fast_b0/7_eco_b0.gds differs" build/damaged/compare-1.3.log
	python3 flow/compare_layouts.py $(REFERENCE_1_3_DIR)/build build $(COMPARED_1_3_ENGINES) > build/compare-1.3.txt; \
	  status=$$?; cat build/compare-1.3.txt; exit $$status

# The compact A0 of release 1.4, built again from that release's commit in
# a clone. Its A0 and B0 views stay buildable there; the compact A0 of this
# tree must keep its outlines, pins and macro places (compact-frozen).
RELEASE_1_4 = 683ea61
REFERENCE_1_4_DIR = build/reference-1.4
$(REFERENCE_1_4_DIR)/built:
	rm -rf $(REFERENCE_1_4_DIR) && git clone -q . $(REFERENCE_1_4_DIR) && git -C $(REFERENCE_1_4_DIR) checkout -q $(RELEASE_1_4)
	mkdir -p $(REFERENCE_1_4_DIR)/build
	$(MAKE) -C $(REFERENCE_1_4_DIR) compact-layouts
	touch $@

# Outline, pins and macro places of both compact levels against release
# 1.4's, seen to fail first on the released engine in place of the compact.
COMPACT_FROZEN_LAYOUTS = erg_engine_compact/5_final.def houlton_erg_compact/5_final.def
.PHONY: compact-frozen
compact-frozen: $(REFERENCE_1_4_DIR)/built
	mkdir -p build/damaged/erg_engine_compact
	cp build/erg_engine/5_final.def build/damaged/erg_engine_compact/5_final.def
	! python3 flow/check_frozen_floorplan.py $(REFERENCE_1_4_DIR)/build build/damaged erg_engine_compact/5_final.def \
	  > build/damaged/compact-frozen.log
	grep -q "^FAIL: erg_engine_compact/5_final.def: die area" build/damaged/compact-frozen.log
	grep -q "^FAIL: erg_engine_compact/5_final.def: pin " build/damaged/compact-frozen.log
	python3 flow/check_frozen_floorplan.py $(REFERENCE_1_4_DIR)/build build $(COMPACT_FROZEN_LAYOUTS) > build/compact-frozen.txt; \
	  status=$$?; cat build/compact-frozen.txt; exit $$status

# engine flow for CI
ci-flow:
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine place
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine check check-targets test-checks equiv

# tool log excerpts
excerpts:
	mkdir -p tools/logs
	{ echo "# Generated by make excerpts from the logs in $(BUILD_DIR)"; \
	  grep -h "FLOW-040" $(LOG_DIR)/0_synth.log; \
	  for stage in $(STAGES); do test -f $(BUILD_DIR)/reports/$$stage.summary.txt && \
	    sed "s/^/$$stage /" $(BUILD_DIR)/reports/$$stage.summary.txt; done; \
	  grep -h "Verdict" $(BUILD_DIR)/equiv/*/run.log 2>/dev/null; \
	  grep -h "DRT-9910\|Number of violations" $(LOG_DIR)/4_route.log 2>/dev/null | tail -1; \
	  true; } > tools/logs/$(LEVEL).txt

clean-level:
	rm -rf $(BUILD_DIR)
