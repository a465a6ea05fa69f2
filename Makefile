# Eggplant-FPD build

include flow/settings.mk
include tools/tools.mk
-include flow/top/top.mk
-include mk/ci.mk

PARTITIONS := vote_tile verifier
LEVELS := $(PARTITIONS) eggplant_fpd

.PHONY: all synth place views FORCE
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(PARTITIONS))
views: $(addprefix views-,$(PARTITIONS))

# Sources of each level, the coefficient package first
RTL_COMMON := rtl/common/fpd_coeff_pkg.sv $(filter-out rtl/common/fpd_coeff_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_vote_tile ?= $(RTL_COMMON) $(wildcard rtl/vote_tile/*.sv)
RTL_verifier ?= $(RTL_COMMON) $(wildcard rtl/verifier/*.sv)
RTL_eggplant_fpd ?= $(RTL_COMMON) $(wildcard rtl/vote_tile/*.sv rtl/verifier/*.sv rtl/top/*.sv)

# Synthesis keeps the parameters of the RTL unless a trial names them on the command line
PARAMS_vote_tile = $(if $(VOTE_LANES),VOTE_LANES=$(VOTE_LANES)) $(if $(SUPPRESS),SUPPRESS=$(SUPPRESS))
PARAMS_verifier =
PARAMS_eggplant_fpd =
BLACKBOXES_eggplant_fpd := $(PARTITIONS)

# Outline and density of each partition
UTILIZATION_vote_tile := 0.54
ASPECT_vote_tile := 2.2
COLUMN_vote_tile := 4
UTILIZATION_verifier := 0.52
ASPECT_verifier := 0.91
COLUMN_verifier := 2
PIN_STRIP := 6.48
PLACE_DENSITY_vote_tile := 0.62
PLACE_DENSITY_verifier := 0.60

# Corners of the partitions' timing views, each written in a session of its own
CORNERS := ss tt ff

# Two chains per partition, both on the core clock
SCAN_CHAINS := {clk {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Stage keys hold a digest of a stage's inputs and are rewritten only when it changes,
# so that a stage is redone when the content of its inputs changes, not their dates.
# $(call stage_key,KEY,FILES,SETTINGS)
define stage_key
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key: $(notdir $(1)) changed"; fi
endef

# Session environment of a level's flow
define level_environment
$(BUILD)/$(1)/%: export LEVEL := $(1)
$(BUILD)/$(1)/%: export BUILD_DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/%: export SDC_FILE := constraints/$(1).sdc
$(BUILD)/$(1)/%: export MACRO_LIBS := $(call macro_libs,$(1))
$(BUILD)/$(1)/%: export MACRO_LEFS := $(call macro_lefs,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_environment,$(level))))
export PLATFORM_DIR SS_LIBS TT_LIBS FF_LIBS TECH_LEF CELL_LEFS DONT_USE LAYOUT_DONT_USE THREADS SCAN_CHAINS SCAN_EXCLUDE FLOW_HOOKS

FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/settings.mk tools/tools.mk

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth.key: FORCE
	$$(call stage_key,$$@,$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl flow/settings.mk tools/tools.mk,$(PARAMS_$(1)) $(BLACKBOXES_$(1)) $(SS_LIBS) $(DONT_USE))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.key
	@echo "synthesis: $(1) $(PARAMS_$(1))"
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(RTL_$(1))" SYNTH_PARAMS="$(PARAMS_$(1))" \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_SDC=constraints/$(1).sdc \
	  $(SYNTHESIZE) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(BUILD)/$(1)/1_synth_results.txt
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Partition layout: floorplan, power grid, placement, report, pictures and views
define layout_rules
$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/1_synth.v FORCE
	$$(call stage_key,$$@,$$< flow/partition/outline.py flow/partition/floorplan.tcl flow/partition/$(1)_macros.tcl flow/partition/$(1)_pins.tcl constraints/$(1).sdc $(FLOW_COMMON),$(UTILIZATION_$(1)) $(ASPECT_$(1)) $(COLUMN_$(1)) $(PIN_STRIP))
$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/floorplan.key
	$(PYTHON) flow/partition/outline.py --netlist $(BUILD)/$(1)/1_synth.v --lef $(CELL_LEFS) $(call macro_lefs,$(1)) \
	  --utilization $(UTILIZATION_$(1)) --aspect $(ASPECT_$(1)) --column $(COLUMN_$(1)) --pin_strip $(PIN_STRIP) \
	  --output $(BUILD)/$(1)/outline.tcl | tee $(BUILD)/$(1)/outline.log
	$(call run_layout,flow/partition/floorplan.tcl,$(BUILD)/$(1)/2_1_floorplan.log)

$(BUILD)/$(1)/pdn.key: $(BUILD)/$(1)/2_1_floorplan.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/pdn.tcl $(FLOW_COMMON),)
$(BUILD)/$(1)/2_2_pdn.odb: $(BUILD)/$(1)/pdn.key
	$(call run_layout,flow/partition/pdn.tcl,$(BUILD)/$(1)/2_2_pdn.log)

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/2_2_pdn.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/place.tcl constraints/$(1).sdc $(FLOW_COMMON),$(PLACE_DENSITY_$(1)) $(SCAN_CHAINS))
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.key
	PLACE_DENSITY=$(PLACE_DENSITY_$(1)) $(call run_layout,flow/partition/place.tcl,$(BUILD)/$(1)/3_place.log)

$(BUILD)/$(1)/report.key: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/report.tcl constraints/$(1).sdc $(FLOW_COMMON),)
$(BUILD)/$(1)/timing_func.log $(BUILD)/$(1)/timing_shift.log &: $(BUILD)/$(1)/report.key
	REPORT_MODE=func $(call run_layout,flow/partition/report.tcl,$(BUILD)/$(1)/timing_func.log)
	REPORT_MODE=shift $(call run_layout,flow/partition/report.tcl,$(BUILD)/$(1)/timing_shift.log)
	@grep -h "^timing\|^wns\|^tns\|^worst\|^cells\|^utilization" $(BUILD)/$(1)/timing_func.log $(BUILD)/$(1)/timing_shift.log

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/partition/image.tcl
	STAGE=$$* $(PICTURE) flow/partition/image.tcl > $(BUILD)/$(1)/$$*_image.log 2>&1 || { tail $(BUILD)/$(1)/$$*_image.log; exit 1; }

$(BUILD)/$(1)/views.key: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/views.tcl constraints/$(1).sdc $(FLOW_COMMON),)
$(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views.key
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call run_layout,flow/partition/views.tcl,$(BUILD)/$(1)/views_$(corner).log)
	)

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) views-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb $(BUILD)/$(1)/2_1_floorplan.png
pdn-$(1): $(BUILD)/$(1)/2_2_pdn.odb $(BUILD)/$(1)/2_2_pdn.png
place-$(1): floorplan-$(1) pdn-$(1) $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png $(BUILD)/$(1)/timing_func.log
views-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
endef
$(foreach level,$(PARTITIONS),$(eval $(call layout_rules,$(level))))

# Peak suppression of two bins, synthesized beside the frozen tile to size the change
.PHONY: synth-suppress2
synth-suppress2:
	$(MAKE) --no-print-directory synth-vote_tile BUILD=$(BUILD)/suppress2 SUPPRESS=2

FORCE:
