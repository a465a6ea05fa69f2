# Equivalence of the placed tile with its RTL (eqcheck)

# The scan flops are swapped in after the floorplan and stitched after placement, so the proof holds
# scan_en low and leaves the scan outputs out on both sides.
EQUIVALENCE_LEVEL := vote_tile
EQUIVALENCE_DIR = $(BUILD)/ci/equivalence/$(EQUIVALENCE_LEVEL)
EQUIVALENCE_WALL_S ?= 900
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(EQUIVALENCE_LEVEL).json"))["clocks"]))')

# $(call prove_equivalence,WORK_FOLDER,EXPECT)
define prove_equivalence
@LEVEL=$(EQUIVALENCE_LEVEL) EQUIVALENCE_LEVEL=$(EQUIVALENCE_LEVEL) BUILD_DIR=$(BUILD)/$(EQUIVALENCE_LEVEL) \
  MACRO_LEFS="$(call macro_lefs,$(EQUIVALENCE_LEVEL))" MACRO_LIBS="$(call macro_libs,$(EQUIVALENCE_LEVEL))" \
  EQUIVALENCE_DATABASE=$(BUILD)/$(EQUIVALENCE_LEVEL)/3_place.odb \
  EQUIVALENCE_STAGES=$(BUILD)/$(EQUIVALENCE_LEVEL)/stages \
  EQUIVALENCE_SOURCES="$(RTL_$(EQUIVALENCE_LEVEL))" EQUIVALENCE_PARAMS="$(PARAMS_$(EQUIVALENCE_LEVEL))" \
  EQUIVALENCE_LIBS="$(SS_LIBS) $(call macro_libs,$(EQUIVALENCE_LEVEL))" \
  EQUIVALENCE_CLOCKS="$(EQUIVALENCE_CLOCKS)" EQUIVALENCE_HOLD="scan_en=0" EQUIVALENCE_REMOVE="scan_out" \
  EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) \
  EQUIVALENCE_DIR=$(1) EQUIVALENCE_EXPECT=$(2) EQUIVALENCE_INVERT_PORT=dist_ready \
  tools/equivalence/prove.sh
endef

.PHONY: equivalence equivalence-bad-case
equivalence: $(BUILD)/$(EQUIVALENCE_LEVEL)/3_place.odb
	$(call prove_equivalence,$(EQUIVALENCE_DIR),equivalent)

# The same proof on a copy with the gate at dist_ready inverted must find the difference
equivalence-bad-case: $(BUILD)/$(EQUIVALENCE_LEVEL)/3_place.odb
	$(call prove_equivalence,$(EQUIVALENCE_DIR)_bad,different)
