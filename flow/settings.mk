# Flow settings

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
BUILD ?= build
THREADS ?= 4

# Standard cells at each corner: logic in three flavours, registers and clock gates in RVT alone
VT_TAGS := RVT LVT SLVT
SS_LIBS := $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FF_LIBS := $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
TT_LIBS := $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Memories of each level (their views are typical only)
MACROS_vote_tile := fakeregfile_128x64
MACROS_verifier := fakeram_256x64
MACROS_eggplant_fpd :=
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)

# Cells left out: weak drives crowd the pins, flops without a scan twin, latches and falling-edge flops.
# Synthesis maps no scan flop or clock gate of its own: scan flops come by the swap, gates by instance.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*
DONT_USE := $(LAYOUT_DONT_USE) SDF*

# Pictures are drawn by OpenROAD from each stage's DEF
PYTHON ?= python3
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Keep the synchronizers' two stages out of the scan chains, so that a first stage drives its second stage alone
SCAN_EXCLUDE := *.stage1* *.stage2*
