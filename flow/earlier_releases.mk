# Comparisons of the layouts up to release 1.5 with earlier releases
#
# The Makefile does not include this file. Release 1.6 changed the top's
# RTL, so its tops no longer equal release 1.0's, and make compare-1.0 runs
# at commit 70c4f13 (release 1.5), where the Makefile holds these rules.
# make compare-1.2 and compare-1.3 compared whole layouts there as well.

# Layouts against those of release 1.0, built again from its commit in a
# clone of this repository. GDS dates are cleared before the comparison. The
# comparison is seen to fail first on the damaged copy of B0's engine.
RELEASE_1_0 = 57c4801
REFERENCE_DIR = build/reference-1.0
COMPARED_LAYOUTS = erg_engine/5_final.def erg_engine/6_final.gds houlton_erg/5_final.def houlton_erg/6_final.gds \
                   erg_engine_b0/7_eco_b0.def erg_engine_b0/7_eco_b0.gds houlton_erg_b0/7_eco_b0.def houlton_erg_b0/7_eco_b0.gds
.PHONY: compare-1.0
$(REFERENCE_DIR)/built:
	rm -rf $(REFERENCE_DIR) && git clone -q . $(REFERENCE_DIR) && git -C $(REFERENCE_DIR) checkout -q $(RELEASE_1_0)
	mkdir -p $(REFERENCE_DIR)/build
	$(MAKE) -C $(REFERENCE_DIR) LEVEL=erg_engine BUILD_DIR=build/erg_engine gds views
	$(MAKE) -C $(REFERENCE_DIR) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg gds
	$(MAKE) -C $(REFERENCE_DIR) b0-layouts
	touch $@
compare-1.0: $(REFERENCE_DIR)/built
	$(MAKE) LEVEL=erg_engine BUILD_DIR=build/erg_engine gds views
	$(MAKE) LEVEL=houlton_erg BUILD_DIR=build/houlton_erg gds
	$(MAKE) b0-layouts
	mkdir -p build/damaged/erg_engine_b0
	cp build/erg_engine_b0/7_eco_b0.damaged.def build/damaged/erg_engine_b0/7_eco_b0.def
	cp build/erg_engine_b0/7_eco_b0.damaged.gds build/damaged/erg_engine_b0/7_eco_b0.gds
	! python3 flow/compare_layouts.py build build/damaged erg_engine_b0/7_eco_b0.def erg_engine_b0/7_eco_b0.gds \
	  > build/damaged/compare.log
	grep -q "^FAIL: erg_engine_b0/7_eco_b0.def differs" build/damaged/compare.log
	grep -q "^FAIL: erg_engine_b0/7_eco_b0.gds differs" build/damaged/compare.log
	python3 flow/compare_layouts.py $(REFERENCE_DIR)/build build $(COMPARED_LAYOUTS) > build/compare-1.0.txt; \
	  status=$$?; cat build/compare-1.0.txt; exit $$status

