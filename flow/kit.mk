# ASAP7 views for the flow
KIT_DIR  = $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(KIT_DIR)/lib/NLDM
KIT_LEFS = $(KIT_DIR)/lef

# threshold flavours
VT_FLAVOURS = L R SL
VT_NAMES_L  = LVT
VT_NAMES_R  = RVT
VT_NAMES_SL = SLVT

# cell libraries by corner
kit_libs = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(KIT_LIBS)/asap7sc7p5t_, \
             AO_$(VT_NAMES_$(vt))_$(1)_nldm_211120.lib.gz INVBUF_$(VT_NAMES_$(vt))_$(1)_nldm_220122.lib.gz \
             OA_$(VT_NAMES_$(vt))_$(1)_nldm_211120.lib.gz SIMPLE_$(VT_NAMES_$(vt))_$(1)_nldm_211120.lib.gz \
             SEQ_$(VT_NAMES_$(vt))_$(1)_nldm_220123.lib))
LIBS_SS = $(call kit_libs,SS)
LIBS_FF = $(call kit_libs,FF)
LIBS_TT = $(call kit_libs,TT)

# SRAM macro
SRAM_NAME = fakeram7_256x34
SRAM_LIB  = $(KIT_LIBS)/$(SRAM_NAME).lib
SRAM_LEF  = $(KIT_LEFS)/$(SRAM_NAME).lef

# physical views
TECH_LEF = $(KIT_LEFS)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_SCRIPT = $(KIT_DIR)/setRC.tcl
RCX_RULES = $(KIT_DIR)/rcx_patterns.rules
TRACKS_SCRIPT = $(KIT_DIR)/openRoad/make_tracks.tcl

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, the x1p and xp sizes crowd the pins, and scan
# flops and clock gates come only from the scan swap and the RTL.
DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
