# ============================================================================
# asap7.mk : ASAP7 libraries, views and cell choices
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB    := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF    := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# LVT comes first because the first threshold gives the flops and the clock
# buffers. RVT holds the clock gate that the wrappers instantiate.
VT_TAGS  := L R SL
VT_NAMES := LVT RVT SLVT

cell_libs = $(foreach vt,$(VT_NAMES),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS := $(call cell_libs,SS)
FAST_CELL_LIBS := $(call cell_libs,FF)
TYP_CELL_LIBS  := $(call cell_libs,TT)

TECH_LEF  := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

PART_MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
TOP_MACROS  := $(PART_MACROS) fakeram_256x64

macro_libs = $(foreach macro,$(1),$(ASAP7_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(ASAP7_LEF)/$(macro).lef)

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Fractional-drive cells are barred as in the kit's flow. Every flop must
# have a scan twin of the same polarity, so only the DFFHQN family and the
# asynchronous-clear flop of the TAP and reset synchronizers remain.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

TAP_CELL := TAPCELL_ASAP7_75t_R
