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

# x4 scan flops. The SDFHx4's clock pin takes 1.43 times the internal power and 1.34 times the capacitance
# of the SDFHx3, whose power equals the SDFHx1's, and the repairs chose it for a little drive on paths that
# already met. The verifier's repairs leave it out from placement on: at its global route they had made
# 431 flops x4, which took 0.22 mW of the workload, and the verifier missed its power goal by 0.2 mW.
# The other partitions leave it out from global route on, where that stage makes the placement's x4
# flops x3 (84 in the tile of run 74) and leaves the tree built before it as it stands. Barred from placement on,
# the tile placed and built its tree anew, with 22 more clock buffers that took 0.15 mW (run 71).
LAYOUT_DONT_USE_verifier := SDFHx4_ASAP7_75t_*
ROUTE_DONT_USE := SDFHx4_ASAP7_75t_*

# Pictures are drawn by OpenROAD from each stage's DEF
PYTHON ?= python3
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Keep the synchronizers' two stages out of the scan chains, so that a first stage drives its second stage alone
SCAN_EXCLUDE := *.stage1* *.stage2*

# Spare cells

# One group: the gates that a late fix most often needs, two scan flops and a clock gate, with a
# TIEHI and a TIELO that hold every input. The kit has no 2:1 mux, so AO22 stands in, with one of
# the group's inverters on its select.
SPARE_GROUP := INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R ICGx1_ASAP7_75t_R
SPARE_TIES := TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

# Spare flops and clock gates hang on the core clock, so that every register is clocked
SPARE_CLOCK := clk

# Groups of each partition: one at each listed unit as {group pattern}, the rest spread over the
# core, and the farthest in um that a point of the core may lie from a group
SPARE_UNITS_vote_tile := {peak_scan u_scan.*} {peak_test u_peak_test.*} {tracker g_tracker*.u_tracker.*}
SPARE_GROUPS_vote_tile := 20
SPARE_DISTANCE_vote_tile := 25
SPARE_UNITS_verifier := {pairing u_pairing.*} {period u_period.*} {size_snap u_size_snap.*}
SPARE_GROUPS_verifier := 23
SPARE_DISTANCE_verifier := 30
