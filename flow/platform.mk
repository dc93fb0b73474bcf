# ASAP7 KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = LVT RVT SLVT

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# MEMORY MACROS
# The macros have a typical view only, so the same file serves every corner.
MEMORIES = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
MEMORY_LEFS = $(foreach macro,$(MEMORIES),$(PLATFORM_DIR)/lef/$(macro).lef)
MEMORY_LIBS = $(foreach macro,$(MEMORIES),$(LIB_DIR)/$(macro).lib)

# LIBERTY BY CORNER
# $(call corner_libs,SS): every Vt of one corner, sequential cells first
# because the first file sets the time unit.
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIB_FILES = $(call corner_libs,SS)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
FAST_LIB_FILES = $(call corner_libs,FF)

# CELL USE
# DFFHQx4 has no scan twin, and every flop must be swapped for an SDFH
# after the floorplan. The x1p and xp cells stay out, as in the kit's own
# flow, to ease congestion.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
