# Eggplant-FPD build

include flow/settings.mk
include tools/tools.mk
-include flow/top/top.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/signoff.mk
-include mk/formal.mk

PARTITIONS := vote_tile verifier
LEVELS := $(PARTITIONS) eggplant_fpd

.PHONY: all synth place layout views FORCE
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(PARTITIONS))
layout: $(addprefix layout-,$(PARTITIONS))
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

# Outline and density of each partition. The utilization targets and aspects sized the outlines before
# RTL freeze; the cores fixed at freeze (doc/plan.rst, section RTL freeze) now stand, width and height in um.
CORE_vote_tile := 81.594 180.360
CORE_verifier := 132.516 180.360
UTILIZATION_vote_tile := 0.54
ASPECT_vote_tile := 2.2
COLUMN_vote_tile := 4
UTILIZATION_verifier := 0.52
ASPECT_verifier := 1.36
COLUMN_verifier := 4
PIN_STRIP := 6.48
PLACE_DENSITY_vote_tile := 0.62
PLACE_DENSITY_verifier := 0.50

# Corners of the partitions' timing views, each written in a session of its own
CORNERS := ss tt ff

# Ports that get a buffer at placement. The verifier's line-table read leaves it through logic,
# so its outputs get one too; the tile's outputs come from registers or repair buffers.
PORT_BUFFERS_vote_tile := -inputs
PORT_BUFFERS_verifier := -inputs -outputs

# Two chains per partition, both on the core clock
SCAN_CHAINS := {clk {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Clock tree, skew and slew bounds in ps as the constraints. LVT buffers cut the insertion delay from
# about 350 to 230 ps, and with it the 5% derate that every port path pays on its launch and capture.
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_BUFFERS := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_MAX_SKEW := 25
CTS_MAX_SLEW := 60

# Repair margins after the tree, in ps
SETUP_MARGIN := 5

# Hold repair margins in ps, one for each estimate the repair reads (doc/plan.rst, section Hold margins).
# The placement's estimate pads to the limit alone, since global route repairs again. Global route keeps
# the routed margin plus the 90th percentile of its own optimism against the extraction, and the routed
# repair the worst optimism of the extraction against the sign-off's, rounded up. The top repairs once
# more on the sign-off's own extraction after the router's (flow/top/top.mk, 3 ps). Its routed margin is
# that and the 90th percentile of the router's extraction against it, 1.5 ps, and its global route margin
# the routed one and 1.6 ps, each rounded up (run 87). Hold at the partitions' pins is repaired on routed
# wires alone (flow/top/settings.tcl).
HOLD_MARGIN_PLACED := 0
HOLD_MARGIN_GRT_vote_tile := 8
HOLD_MARGIN_GRT_verifier := 9
HOLD_MARGIN_GRT_eggplant_fpd := 7
HOLD_MARGIN_ROUTED_vote_tile := 5
HOLD_MARGIN_ROUTED_verifier := 5
HOLD_MARGIN_ROUTED_eggplant_fpd := 5

# Room for the wider peak test: free sites beside each register of the tile's peak test
ECO_ROOM_vote_tile := u_peak_test.* 3
ECO_ROOM_verifier :=

# Global route: share of each layer's tracks held back
GRT_ADJUSTMENT := 0.25

# Fillers after routing in each threshold flavour, since a filler takes its neighbours' implant.
# No decaps: their metal could meet the wires.
FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Cell layouts for the GDS; the memories have only abstracts and stay empty there
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeregfile_* fakeram_*
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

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
$(BUILD)/$(1)/%: export ECO_ROOM := $(ECO_ROOM_$(1))
$(BUILD)/$(1)/%: export PORT_BUFFERS := $(PORT_BUFFERS_$(1))
$(BUILD)/$(1)/%: export HOLD_MARGIN_GRT := $(HOLD_MARGIN_GRT_$(1))
$(BUILD)/$(1)/%: export HOLD_MARGIN_ROUTED := $(HOLD_MARGIN_ROUTED_$(1))
$(BUILD)/$(1)/%: export SPARE_UNITS := $(SPARE_UNITS_$(1))
$(BUILD)/$(1)/%: export SPARE_GROUPS := $(SPARE_GROUPS_$(1))
$(BUILD)/$(1)/%: export SPARE_DISTANCE := $(SPARE_DISTANCE_$(1))
$(BUILD)/$(1)/%: export LEVEL_DONT_USE := $(LAYOUT_DONT_USE_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_environment,$(level))))
export PLATFORM_DIR SS_LIBS TT_LIBS FF_LIBS TECH_LEF CELL_LEFS DONT_USE LAYOUT_DONT_USE THREADS SCAN_CHAINS SCAN_EXCLUDE FLOW_HOOKS
export CTS_ROOT_BUFFER CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN_PLACED GRT_ADJUSTMENT FILL_CELLS
export SPARE_GROUP SPARE_TIES SPARE_CLOCK ROUTE_DONT_USE

FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/settings.mk tools/tools.mk

# Hooks of the named flow points that exist
hooks = $(wildcard $(foreach point,$(1),tools/hooks/$(point).tcl))

# A partition stage is keyed on the values of the settings it reads rather than on the files that
# hold them, so that a new setting redoes only the stage that reads it and those after it
PARTITION_COMMON := $(wildcard flow/common/*.tcl)
# A level's own cells left out join its stages' keys, and an empty list leaves the other levels' keys as they were
empty :=
space := $(empty) $(empty)
LEVEL_KEY_verifier := $(space)$(LAYOUT_DONT_USE_verifier)
LAYOUT_SETTINGS = $(LAYOUT) $(PLATFORM_DIR) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(TECH_LEF) $(CELL_LEFS) \
  $(LAYOUT_DONT_USE) $(THREADS)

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

# Cells of each unit: the level synthesized again with its modules kept, for the plan's size table
define unit_size_rules
$(BUILD)/sizes/$(1)/unit_cells.txt: $(RTL_$(1)) constraints/$(1).sdc tools/unit_sizes.tcl
	@mkdir -p $$(dir $$@)
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/sizes/$(1) SYNTH_FILES="$(RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SYNTH_SDC=constraints/$(1).sdc MACRO_LIBS="$(call macro_libs,$(1))" MACRO_LEFS="$(call macro_lefs,$(1))" \
	  $(UNIT_SIZES) > $(BUILD)/sizes/$(1)/unit_sizes.log 2>&1 || { tail -20 $(BUILD)/sizes/$(1)/unit_sizes.log; exit 1; }
	$(PYTHON) tools/unit_sizes.py $$@ --top $(1) --total $$$$(awk '/^cells/ {print $$$$2}' $(BUILD)/sizes/$(1)/unit_results.txt) \
	  > $(BUILD)/sizes/$(1)/unit_table.txt && cat $(BUILD)/sizes/$(1)/unit_table.txt
endef
$(foreach level,$(LEVELS),$(eval $(call unit_size_rules,$(level))))
.PHONY: unit-sizes
unit-sizes: $(foreach level,$(LEVELS),$(BUILD)/sizes/$(level)/unit_cells.txt)

# Partition layout: floorplan, power grid, placement, report, pictures and views
define layout_rules
$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/1_synth.v FORCE
	$$(call stage_key,$$@,$$< flow/partition/outline.py flow/partition/floorplan.tcl $$(call hooks,floorplan) flow/partition/$(1)_macros.tcl flow/partition/$(1)_pins.tcl constraints/$(1).sdc $(PARTITION_COMMON),$(CORE_$(1)) $(UTILIZATION_$(1)) $(ASPECT_$(1)) $(COLUMN_$(1)) $(PIN_STRIP) $(SCAN_EXCLUDE) $(LAYOUT_SETTINGS))
$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/floorplan.key
	$(PYTHON) flow/partition/outline.py --netlist $(BUILD)/$(1)/1_synth.v --lef $(CELL_LEFS) $(call macro_lefs,$(1)) \
	  --utilization $(UTILIZATION_$(1)) --aspect $(ASPECT_$(1)) --column $(COLUMN_$(1)) --pin_strip $(PIN_STRIP) \
	  $(if $(CORE_$(1)),--core $(CORE_$(1))) --output $(BUILD)/$(1)/outline.tcl | tee $(BUILD)/$(1)/outline.log
	$(call run_layout,flow/partition/floorplan.tcl,$(BUILD)/$(1)/2_1_floorplan.log)

$(BUILD)/$(1)/pdn.key: $(BUILD)/$(1)/2_1_floorplan.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/pdn.tcl $(PARTITION_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/2_2_pdn.odb: $(BUILD)/$(1)/pdn.key
	$(call run_layout,flow/partition/pdn.tcl,$(BUILD)/$(1)/2_2_pdn.log)

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/2_2_pdn.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/place.tcl $$(call hooks,place) constraints/$(1).sdc $(PARTITION_COMMON),$(PLACE_DENSITY_$(1)) $(SCAN_CHAINS) $(ECO_ROOM_$(1)) $(PORT_BUFFERS_$(1)) $(LAYOUT_REPAIR_DESIGN_OPTIONS) $(SPARE_GROUP) $(SPARE_TIES) $(SPARE_CLOCK) $(SPARE_UNITS_$(1)) $(SPARE_GROUPS_$(1)) $(SPARE_DISTANCE_$(1)) $(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.key
	PLACE_DENSITY=$(PLACE_DENSITY_$(1)) $(call run_layout,flow/partition/place.tcl,$(BUILD)/$(1)/3_place.log)

$(BUILD)/$(1)/report.key: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/report.tcl $$(call hooks,report) constraints/$(1).sdc $(PARTITION_COMMON),$(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/timing_func.log $(BUILD)/$(1)/timing_shift.log &: $(BUILD)/$(1)/report.key
	REPORT_MODE=func $(call run_layout,flow/partition/report.tcl,$(BUILD)/$(1)/timing_func.log)
	REPORT_MODE=shift $(call run_layout,flow/partition/report.tcl,$(BUILD)/$(1)/timing_shift.log)
	@grep -h "^timing\|^wns\|^tns\|^worst\|^cells\|^utilization" $(BUILD)/$(1)/timing_func.log $(BUILD)/$(1)/timing_shift.log

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/partition/image.tcl
	STAGE=$$* $(PICTURE) flow/partition/image.tcl > $(BUILD)/$(1)/$$*_image.log 2>&1 || { tail $(BUILD)/$(1)/$$*_image.log; exit 1; }

# Clock tree, global and detailed route, fill
$(BUILD)/$(1)/cts.key: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/cts.tcl $$(call hooks,cts) constraints/$(1).sdc $(PARTITION_COMMON),$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(LAYOUT_CTS_OPTIONS_$(1)) $(SETUP_MARGIN) $(HOLD_MARGIN_PLACED) $(LAYOUT_HOLD_OPTIONS) $(ECO_ROOM_$(1)) $(LAYOUT_REPAIR_DESIGN_OPTIONS) $(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.key
	LAYOUT_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS_$(1))" $(call run_layout,flow/partition/cts.tcl,$(BUILD)/$(1)/4_cts.log)
	@grep -h "^summary\|^wns\|^tns\|^worst\|^Design area" $(BUILD)/$(1)/4_cts.log

$(BUILD)/$(1)/grt.key: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/grt.tcl $$(call hooks,grt) constraints/$(1).sdc $(PARTITION_COMMON),$(ROUTE_DONT_USE) $(GRT_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN_GRT_$(1)) $(LAYOUT_HOLD_OPTIONS) $(ECO_ROOM_$(1)) $(LAYOUT_REPAIR_DESIGN_OPTIONS) $(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/grt.key
	$(call run_layout,flow/partition/grt.tcl,$(BUILD)/$(1)/5_1_grt.log)
	@grep -h "^summary\|^wns\|^tns\|^worst\|^Design area\|overflow" $(BUILD)/$(1)/5_1_grt.log

$(BUILD)/$(1)/route.key: $(BUILD)/$(1)/5_1_grt.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/route.tcl $$(call hooks,route route_repair) constraints/$(1).sdc $(PARTITION_COMMON),$(ROUTE_DONT_USE) $(SETUP_MARGIN) $(HOLD_MARGIN_ROUTED_$(1)) $(LAYOUT_HOLD_OPTIONS) $(LAYOUT_REPAIR_DESIGN_OPTIONS) $(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/route.key
	$(call run_layout,flow/partition/route.tcl,$(BUILD)/$(1)/5_2_route.log)

$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/5_2_route.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/final.tcl $$(call hooks,final) constraints/$(1).sdc $(PARTITION_COMMON),$(FILL_CELLS) $(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/final.key
	$(call run_layout,flow/partition/final.tcl,$(BUILD)/$(1)/6_final.log)
	@grep -h "^summary\|^wns\|^tns\|^worst\|^Design area" $(BUILD)/$(1)/6_final.log

# GDS from the final DEF and the kit's cell layouts
$(BUILD)/$(1)/gds.key: $(BUILD)/$(1)/6_final.def FORCE
	$$(call stage_key,$$@,$$< flow/common/gds.py,$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) $(GDS_ALLOW_EMPTY))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.key
	$(PYTHON) flow/common/gds.py --def $(BUILD)/$(1)/6_final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) --gds $(CELL_GDS) --allow_empty $(GDS_ALLOW_EMPTY) \
	  --output $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/6_final_gds.log 2>&1 || { tail $(BUILD)/$(1)/6_final_gds.log; exit 1; }

# Views for the top from the routed layout: abstract, netlist, and Liberty and SPEF per corner
$(BUILD)/$(1)/views.key: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call stage_key,$$@,$$< flow/partition/views.tcl constraints/$(1).sdc $(PARTITION_COMMON),$(CORNERS) $(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).spef) &: $(BUILD)/$(1)/views.key
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call run_layout,flow/partition/views.tcl,$(BUILD)/$(1)/views_$(corner).log)
	)

# The register that the input budgets count from and its early clock latency at FF, for the top's final stage
$(BUILD)/$(1)/reference.key: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/$(1)_ff.spef FORCE
	$$(call stage_key,$$@,$$< $(BUILD)/$(1)/$(1)_ff.spef flow/partition/reference.tcl constraints/$(1).sdc $(PARTITION_COMMON),$(LAYOUT_SETTINGS)$(LEVEL_KEY_$(1)))
$(BUILD)/$(1)/$(1)_reference.txt: $(BUILD)/$(1)/reference.key
	$(call run_layout,flow/partition/reference.tcl,$(BUILD)/$(1)/reference.log)
	@grep -h "^reference:" $(BUILD)/$(1)/reference.log

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) views-$(1) layout-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb $(BUILD)/$(1)/2_1_floorplan.png
pdn-$(1): $(BUILD)/$(1)/2_2_pdn.odb $(BUILD)/$(1)/2_2_pdn.png
place-$(1): floorplan-$(1) pdn-$(1) $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png $(BUILD)/$(1)/timing_func.log
cts-$(1): place-$(1) $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/4_cts.png
grt-$(1): cts-$(1) $(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_1_grt.png
route-$(1): grt-$(1) $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_2_route.png
final-$(1): route-$(1) $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.png
gds-$(1): final-$(1) $(BUILD)/$(1)/6_final.gds
views-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).spef) \
  $(BUILD)/$(1)/$(1)_reference.txt
layout-$(1): gds-$(1) views-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call layout_rules,$(level))))

# Peak suppression of two bins, synthesized beside the frozen tile to size the change
.PHONY: synth-suppress2
synth-suppress2:
	$(MAKE) --no-print-directory synth-vote_tile BUILD=$(BUILD)/suppress2 SUPPRESS=2

FORCE:

-include mk/eco.mk

-include mk/handoff.mk
-include mk/hold.mk
