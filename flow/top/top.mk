# Top level layout and the floorplan checks

TOP := eggplant_fpd
TOP_DIR = $(BUILD)/$(TOP)
TOP_BLOCK_LEFS = $(BUILD)/vote_tile/vote_tile.lef $(BUILD)/verifier/verifier.lef
TOP_BLOCK_LIBS = $(BUILD)/vote_tile/vote_tile_ss.lib $(BUILD)/verifier/verifier_ss.lib
TOP_FLOW := flow/top/floorplan.py flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/place.tcl
TOP_PLACE_DENSITY := 0.55

# The top's own chains: chain 10 on the core clock, chain 11 on the register clock
TOP_SCAN_CHAINS := {clk {scan_in[10] scan_out[10]}} {reg_clk {scan_in[11] scan_out[11]}}

# Height of the bands along which the top's chains run, eight rows
TOP_SCAN_BAND := 2.16

# Give the top's stages the partitions as blocks. Settings on a target outrank those on the level's pattern.
TOP_STAGES = $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/3_place.odb
$(TOP_STAGES): private export MACRO_LEFS = $(TOP_BLOCK_LEFS)
$(TOP_STAGES): private export MACRO_LIBS = $(TOP_BLOCK_LIBS)
$(TOP_STAGES): private export SCAN_CHAINS = $(TOP_SCAN_CHAINS)
$(TOP_STAGES): private export PLACE_DENSITY = $(TOP_PLACE_DENSITY)
$(TOP_STAGES): private export SCAN_BAND_HEIGHT = $(TOP_SCAN_BAND)

# $(call run_logged,COMMAND,LOG) shows the log and keeps the command's exit status
run_logged = { $(1); } > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0

# Floorplan: geometry from the blocks' sizes and the top's cell area, then outline, blocks, taps and pins
$(TOP_DIR)/floorplan.key: $(TOP_DIR)/1_synth.v $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) $(TOP_FLOW) constraints/$(TOP).sdc $(FLOW_COMMON),)
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/floorplan.key
	$(call run_logged,$(PYTHON) flow/top/floorplan.py --tile_lef $(BUILD)/vote_tile/vote_tile.lef \
	  --verifier_lef $(BUILD)/verifier/verifier.lef --tech_lef $(TECH_LEF) --cell_lefs $(CELL_LEFS) \
	  --netlist $(TOP_DIR)/1_synth.v --tcl $(TOP_DIR)/geometry.tcl --json $(TOP_DIR)/geometry.json,\
	  $(TOP_DIR)/geometry.log)
	$(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/2_1_floorplan.log)

# Power grid
$(TOP_DIR)/pdn.key: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call stage_key,$@,$< flow/top/pdn.tcl $(FLOW_COMMON),)
$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/pdn.key
	$(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/2_2_pdn.log)

# Placement
$(TOP_DIR)/place.key: $(TOP_DIR)/2_2_pdn.odb FORCE
	$(call stage_key,$@,$< flow/top/place.tcl flow/top/scan_stitch.tcl constraints/$(TOP).sdc $(FLOW_COMMON),$(TOP_PLACE_DENSITY) $(TOP_SCAN_CHAINS) $(TOP_SCAN_BAND) $(TOP_SPARE_SETTINGS))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.key
	$(call run_layout,flow/top/place.tcl,$(TOP_DIR)/3_place.log)

.PHONY: floorplan-$(TOP) pdn-$(TOP) place-$(TOP)
floorplan-$(TOP): $(TOP_DIR)/2_1_floorplan.odb
pdn-$(TOP): $(TOP_DIR)/2_2_pdn.odb
place-$(TOP): $(TOP_DIR)/3_place.odb

# Stages after placement time both corners with the partitions' views of each corner
TOP_BLOCK_VIEWS = $(TOP_BLOCK_LEFS) $(foreach corner,ss ff,$(BUILD)/vote_tile/vote_tile_$(corner).lib \
  $(BUILD)/verifier/verifier_$(corner).lib)
TOP_LAYOUT_STAGES = $(foreach stage,4_0_tree 4_1_cts 4_2_repair 4_3_hold 5_1_grt 5_2_route 5_3_fill 6_final,$(TOP_DIR)/$(stage).odb)
$(TOP_LAYOUT_STAGES): private export MACRO_LEFS = $(TOP_BLOCK_LEFS)
# Pictures take the blocks' abstracts by pattern, since make hides a private pattern variable from the
# target itself
$(TOP_DIR)/%.png: export MACRO_LEFS = $(TOP_BLOCK_LEFS)
$(TOP_LAYOUT_STAGES): private export BLOCK_LIBS_SS = $(BUILD)/vote_tile/vote_tile_ss.lib $(BUILD)/verifier/verifier_ss.lib
$(TOP_LAYOUT_STAGES): private export BLOCK_LIBS_FF = $(BUILD)/vote_tile/vote_tile_ff.lib $(BUILD)/verifier/verifier_ff.lib
$(TOP_LAYOUT_STAGES): private export CTS_BLOCK_BALANCE = $(TOP_BLOCK_BALANCE)

# Global route: share of each layer's tracks held back. The top's rows are sparse, so its cells need
# fewer tracks for pin access than the partitions' settings keep; M2 keeps more, since the pins land there.
TOP_GRT_ADJUSTMENTS := M2 0.20 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10
$(TOP_DIR)/5_1_grt.odb: private export TOP_GRT_ADJUSTMENTS := $(TOP_GRT_ADJUSTMENTS)

# Setup margin of the top's repairs, in ps: the partitions' 5 ps, the 4.1 ps by which the router's
# extraction read setup better than the sign-off (run 87), and the spread of the flat mean clock against
# the top's own, -0.5 to +4.4 ps at SS in runs 86 to 93 with the routed trim, since flat timing counts the
# port budgets from the mean clock at every register, the partitions' included. Both rounded up to 5 ps.
TOP_SETUP_MARGIN := 15
$(TOP_LAYOUT_STAGES): private export SETUP_MARGIN := $(TOP_SETUP_MARGIN)

# Share of each slew limit that the top's repairs keep in hand for the routed wires, in percent
TOP_SLEW_MARGIN := 30
$(TOP_LAYOUT_STAGES): private export TOP_SLEW_MARGIN := $(TOP_SLEW_MARGIN)

# Long nets before detailed routing. A net whose pins span TOP_LONG_NET_SPAN um or more is cut by
# repeaters of TOP_REPEATER_CELL standing in rows within TOP_REPEATER_REACH um of its run. Where its
# run over a partition has no row within that reach for the span or more, its driver is kept at a
# buffer of drive TOP_STRONG_DRIVE or more, or made TOP_STRONG_BUFFER.
TOP_LONG_NET_SPAN := 140
TOP_REPEATER_REACH := 20
TOP_REPEATER_CELL := BUFx8_ASAP7_75t_R
TOP_STRONG_DRIVE := 16
TOP_STRONG_BUFFER := BUFx24
TOP_LONG_NET_SETTINGS = $(TOP_LONG_NET_SPAN) $(TOP_REPEATER_REACH) $(TOP_REPEATER_CELL) $(TOP_STRONG_DRIVE) $(TOP_STRONG_BUFFER)
$(TOP_DIR)/5_2_route.odb: private export TOP_LONG_NET_SPAN := $(TOP_LONG_NET_SPAN)
$(TOP_DIR)/5_2_route.odb: private export TOP_REPEATER_REACH := $(TOP_REPEATER_REACH)
$(TOP_DIR)/5_2_route.odb: private export TOP_REPEATER_CELL := $(TOP_REPEATER_CELL)
$(TOP_DIR)/5_2_route.odb: private export TOP_STRONG_DRIVE := $(TOP_STRONG_DRIVE)
$(TOP_DIR)/5_2_route.odb: private export TOP_STRONG_BUFFER := $(TOP_STRONG_BUFFER)
$(TOP_DIR)/5_2_route.key: flow/top/repeaters.tcl

# Routed extraction. The router's own extraction spreads a straight run's coupling along it, while the
# sign-off's extraction puts all of it on the run's far node, so a 183 um run on M7 reads up to twice the
# delay there, and the top's clock trunks read up to 9.7 ps late at a register at FF (a probe on run 82). The routed
# top is therefore extracted in OpenROAD as the sign-off extracts it, with the kit's via resistances,
# which the technology LEF leaves out.
TOP_EXTRACT_VIA_RESISTANCE := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
TOP_EXTRACT := openroad -no_splash -no_init -exit
TOP_EXTRACT_SETTINGS = $(TOP_EXTRACT_VIA_RESISTANCE) $(TOP_EXTRACT)
$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/6_final.odb: private export EXTRACT_VIA_RESISTANCE := $(TOP_EXTRACT_VIA_RESISTANCE)
$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/6_final.odb: private export TOP_EXTRACT := $(TOP_EXTRACT)
$(TOP_DIR)/5_2_route.key $(TOP_DIR)/6_final.key: flow/top/extract.tcl

# Margins of the rounds that repair the routed top on that extraction after the router's own repair,
# and the most rounds. The extraction is the sign-off's own. The hold margin covers what remains between
# the two sessions, the worst 2.3 ps (the verifier's seg_data inputs in run 87, untraced, which run 93
# reads within 0.04 ps of the sign-off), rounded up. The setup margin is the flat mean clock's spread
# (plan, section Clock alignment of the partitions), rounded up.
TOP_HOLD_MARGIN_EXTRACTED := 3
TOP_SETUP_MARGIN_EXTRACTED := 5
TOP_EXTRACTED_ROUNDS := 3
$(TOP_DIR)/5_2_route.odb: private export TOP_HOLD_MARGIN_EXTRACTED := $(TOP_HOLD_MARGIN_EXTRACTED)
$(TOP_DIR)/5_2_route.odb: private export TOP_SETUP_MARGIN_EXTRACTED := $(TOP_SETUP_MARGIN_EXTRACTED)
$(TOP_DIR)/5_2_route.odb: private export TOP_EXTRACTED_ROUNDS := $(TOP_EXTRACTED_ROUNDS)

# Furthest in ps that a partition's registers may be clocked ahead of their boundary registers at FF, once
# routed. The outputs' minimum outside delay of -10 ps rests on it, and the final stage stops over it.
TOP_BLOCK_BALANCE := 10

# A partition clocked behind its boundary registers is judged by the earliest change at its register-driven
# inputs at FF, counted as its budgets count it: after the early clock at the register that its constraints
# take as reference, on the partition pin's late clock less the reconvergence credit of each launching
# register. The final stage stops where that change comes less than the allowance after the partition's
# minimum input delay. The credit is now read path by path, so the allowance is only the 5 ps of the top
# tree's movement between builds that the budgets' derivation takes off. Each partition's build writes its
# reference register and that register's early latency against the clock slew at its pin.
TOP_BLOCK_INPUT_MIN_vote_tile := 20
TOP_BLOCK_INPUT_MIN_verifier := 35
TOP_INPUT_ALLOWANCE := 5
TOP_BLOCK_REFERENCES = $(BUILD)/vote_tile/vote_tile_reference.txt $(BUILD)/verifier/verifier_reference.txt
$(TOP_DIR)/6_final.key: $(TOP_BLOCK_REFERENCES) flow/top/input_change.tcl
$(TOP_DIR)/6_final.odb: private export TOP_BLOCK_INPUT_MIN_vote_tile := $(TOP_BLOCK_INPUT_MIN_vote_tile)
$(TOP_DIR)/6_final.odb: private export TOP_BLOCK_INPUT_MIN_verifier := $(TOP_BLOCK_INPUT_MIN_verifier)
$(TOP_DIR)/6_final.odb: private export TOP_INPUT_ALLOWANCE := $(TOP_INPUT_ALLOWANCE)
$(TOP_DIR)/6_final.odb: private export BLOCK_REFERENCES = $(TOP_BLOCK_REFERENCES)

# The routed rounds delay a partition input whose earliest change comes less than this margin past the
# final stage's least, by one buffer of this cell ahead of its pin
TOP_INPUT_PAD_MARGIN := 2
TOP_INPUT_PAD_CELL := BUFx2_ASAP7_75t_R
$(TOP_DIR)/5_2_route.key: $(TOP_BLOCK_REFERENCES) flow/top/input_change.tcl
$(TOP_DIR)/5_2_route.odb: private export TOP_BLOCK_INPUT_MIN_vote_tile := $(TOP_BLOCK_INPUT_MIN_vote_tile)
$(TOP_DIR)/5_2_route.odb: private export TOP_BLOCK_INPUT_MIN_verifier := $(TOP_BLOCK_INPUT_MIN_verifier)
$(TOP_DIR)/5_2_route.odb: private export TOP_INPUT_ALLOWANCE := $(TOP_INPUT_ALLOWANCE)
$(TOP_DIR)/5_2_route.odb: private export BLOCK_REFERENCES = $(TOP_BLOCK_REFERENCES)
$(TOP_DIR)/5_2_route.odb: private export TOP_INPUT_PAD_MARGIN := $(TOP_INPUT_PAD_MARGIN)
$(TOP_DIR)/5_2_route.odb: private export TOP_INPUT_PAD_CELL := $(TOP_INPUT_PAD_CELL)

# Clock alignment of the partitions: the lead in ps by which the tree clocks each partition early at SS and
# FF, the gap to aim for at FF on the placement's estimate for each partition, the delay of one whole
# stage there, the window around the target in which the gap must end, the buffers among which the last
# two stages are chosen, and the most stages on one partition's clock pin.
# The stages are built LVT, so that the routed trim below can move each of them either way by its
# threshold flavour. The routed gaps moved from the placement's estimate by -16 to +22 ps between builds
# (runs 114 to 118), so the routed stage also adds or takes off whole stages; the targets put run 115's
# routed gaps near the middle of the window. With a lead of 30 ps at FF the tree left the tiles from 2.5
# to 61.9 ps early (runs 115 and 116), so every partition takes 60 ps, and up to eight stages.
TOP_BLOCK_LEAD_SS_vote_tile := 90
TOP_BLOCK_LEAD_FF_vote_tile := 60
TOP_BLOCK_LEAD_SS_verifier := 90
TOP_BLOCK_LEAD_FF_verifier := 60
TOP_BLOCK_LEADS = $(foreach master,vote_tile verifier,$(TOP_BLOCK_LEAD_SS_$(master)) $(TOP_BLOCK_LEAD_FF_$(master)))
$(TOP_DIR)/4_0_tree.odb: private export TOP_BLOCK_LEAD_SS_vote_tile := $(TOP_BLOCK_LEAD_SS_vote_tile)
$(TOP_DIR)/4_0_tree.odb: private export TOP_BLOCK_LEAD_FF_vote_tile := $(TOP_BLOCK_LEAD_FF_vote_tile)
$(TOP_DIR)/4_0_tree.odb: private export TOP_BLOCK_LEAD_SS_verifier := $(TOP_BLOCK_LEAD_SS_verifier)
$(TOP_DIR)/4_0_tree.odb: private export TOP_BLOCK_LEAD_FF_verifier := $(TOP_BLOCK_LEAD_FF_verifier)
TOP_BLOCK_TARGET_vote_tile := 6
TOP_BLOCK_TARGET_verifier := -4
TOP_ALIGN_BUFFER := BUFx8_ASAP7_75t_L
TOP_ALIGN_STEP := 13.6
TOP_ALIGN_WINDOW := 3
TOP_ALIGN_TRIM_CELLS := BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
TOP_ALIGN_STAGES := 8
TOP_ALIGN_SETTINGS = $(TOP_BLOCK_TARGET_vote_tile) $(TOP_BLOCK_TARGET_verifier) $(TOP_ALIGN_BUFFER) $(TOP_ALIGN_STEP) \
  $(TOP_ALIGN_WINDOW) $(TOP_ALIGN_TRIM_CELLS) $(TOP_ALIGN_STAGES)
$(TOP_DIR)/4_1_cts.odb: private export TOP_BLOCK_TARGET_vote_tile := $(TOP_BLOCK_TARGET_vote_tile)
$(TOP_DIR)/4_1_cts.odb: private export TOP_BLOCK_TARGET_verifier := $(TOP_BLOCK_TARGET_verifier)
$(TOP_DIR)/4_1_cts.odb: private export TOP_ALIGN_BUFFER := $(TOP_ALIGN_BUFFER)
$(TOP_DIR)/4_1_cts.odb: private export TOP_ALIGN_STEP := $(TOP_ALIGN_STEP)
$(TOP_DIR)/4_1_cts.odb: private export TOP_ALIGN_WINDOW := $(TOP_ALIGN_WINDOW)
$(TOP_DIR)/4_1_cts.odb: private export TOP_ALIGN_TRIM_CELLS := $(TOP_ALIGN_TRIM_CELLS)
$(TOP_DIR)/4_1_cts.odb: private export TOP_ALIGN_STAGES := $(TOP_ALIGN_STAGES)

# Routed trim: the window in ps for each partition's gap at FF on the sign-off's extraction, and the
# flavours that its stages may take. Within the window the trim takes the flavours whose gap at SS lies
# nearest zero. A flavour swap moves a stage by -1.2 to +2.3 ps at FF and about three times as far at SS.
# Each window keeps the partition up to 4 ps ahead at FF, within the outputs' 10 ps, and no later than
# its boundary registers, so that its inputs keep their budget and allowance: in run 87 tile 1's earliest
# input came 28.8 ps after its reference clock at -1.8 ps, and the verifier's 41.1 ps at +0.8 ps.
TOP_TRIM_WINDOW_vote_tile := -4 0
TOP_TRIM_WINDOW_verifier := -4 0
TOP_TRIM_FLAVOURS := SL L R
TOP_TRIM_SETTINGS = $(TOP_TRIM_WINDOW_vote_tile) $(TOP_TRIM_WINDOW_verifier) $(TOP_TRIM_FLAVOURS) $(TOP_ALIGN_BUFFER) \
  $(TOP_ALIGN_STEP)
$(TOP_DIR)/5_2_route.odb: private export TOP_TRIM_WINDOW_vote_tile := $(TOP_TRIM_WINDOW_vote_tile)
$(TOP_DIR)/5_2_route.odb: private export TOP_TRIM_WINDOW_verifier := $(TOP_TRIM_WINDOW_verifier)
$(TOP_DIR)/5_2_route.odb: private export TOP_TRIM_FLAVOURS := $(TOP_TRIM_FLAVOURS)
$(TOP_DIR)/5_2_route.odb: private export TOP_ALIGN_BUFFER := $(TOP_ALIGN_BUFFER)
$(TOP_DIR)/5_2_route.odb: private export TOP_ALIGN_STEP := $(TOP_ALIGN_STEP)
$(TOP_DIR)/5_2_route.key: flow/top/trim.tcl

# $(call top_stage,STAGE,SCRIPT,FROM,SETTINGS,HOOKS): a stage that starts from the database FROM.
# Settings are passed as $$(NAME), since the Makefile sets some of them after this file.
define top_stage
$(TOP_DIR)/$(1).key: $(TOP_DIR)/$(3).odb $(TOP_BLOCK_VIEWS) FORCE
	$$(call stage_key,$$@,$$(filter-out FORCE,$$^) flow/top/$(2) flow/top/settings.tcl \
	  $$(call hooks,$(5)) constraints/$(TOP).sdc $$(FLOW_COMMON),$(4))
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).key
	$$(call run_layout,flow/top/$(2),$(TOP_DIR)/$(1).log)
	@grep -h "^summary\|^wns\|^tns\|^worst\|^slack:\|^balance\|^input change\|^\[INFO GRT-9010\]\|^Total  \|^\[INFO DRT-0199\]" $(TOP_DIR)/$(1).log || true
endef
$(eval $(call top_stage,4_0_tree,tree.tcl,3_place,$$(CTS_ROOT_BUFFER) $$(CTS_BUFFERS) $$(LAYOUT_TOP_CTS_OPTIONS) $(TOP_BLOCK_LEADS),cts))
$(eval $(call top_stage,4_1_cts,cts.tcl,4_0_tree,$(TOP_ALIGN_SETTINGS),cts))
$(eval $(call top_stage,4_2_repair,repair.tcl,4_1_cts,$(TOP_SETUP_MARGIN) $$(LAYOUT_REPAIR_DESIGN_OPTIONS) $(TOP_SLEW_MARGIN),repair))
$(eval $(call top_stage,4_3_hold,hold.tcl,4_2_repair,$$(HOLD_MARGIN_PLACED) $$(LAYOUT_HOLD_OPTIONS),hold))
$(eval $(call top_stage,5_1_grt,grt.tcl,4_3_hold,$(TOP_GRT_ADJUSTMENTS) $(TOP_SETUP_MARGIN) $$(HOLD_MARGIN_GRT_eggplant_fpd) $$(LAYOUT_HOLD_OPTIONS) $(TOP_SLEW_MARGIN),grt))
$(eval $(call top_stage,5_2_route,route.tcl,5_1_grt,$(TOP_SETUP_MARGIN) $$(HOLD_MARGIN_ROUTED_eggplant_fpd) $$(LAYOUT_HOLD_OPTIONS) $(TOP_LONG_NET_SETTINGS) $(TOP_EXTRACT_SETTINGS) $(TOP_HOLD_MARGIN_EXTRACTED) $(TOP_SETUP_MARGIN_EXTRACTED) $(TOP_EXTRACTED_ROUNDS) $(TOP_TRIM_SETTINGS) $$(LAYOUT_REPAIR_DESIGN_OPTIONS) $(TOP_BLOCK_INPUT_MIN_vote_tile) $(TOP_BLOCK_INPUT_MIN_verifier) $(TOP_INPUT_ALLOWANCE) $(TOP_INPUT_PAD_MARGIN) $(TOP_INPUT_PAD_CELL),route route_repair))
$(eval $(call top_stage,5_3_fill,fill.tcl,5_2_route,$$(FILL_CELLS),fill))
$(eval $(call top_stage,6_final,final.tcl,5_3_fill,$(TOP_EXTRACT_SETTINGS) $(TOP_BLOCK_BALANCE) $(TOP_BLOCK_INPUT_MIN_vote_tile) $(TOP_BLOCK_INPUT_MIN_verifier) $(TOP_INPUT_ALLOWANCE),final))

# Pictures of each stage from its DEF
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/top/image.tcl
	STAGE=$* $(PICTURE) flow/top/image.tcl > $(TOP_DIR)/$*_image.log 2>&1 || { tail $(TOP_DIR)/$*_image.log; exit 1; }

# Summary picture of the final layout, about 400 pixels wide
$(TOP_DIR)/6_final_small.png: $(TOP_DIR)/6_final.odb flow/top/image.tcl
	STAGE=6_final IMAGE_RESOLUTION=0.9 $(PICTURE) flow/top/image.tcl > $(TOP_DIR)/6_final_small_image.log 2>&1 \
	  || { tail $(TOP_DIR)/6_final_small_image.log; exit 1; }

# GDS of the top's own layout, then the partitions' layouts merged into their placeholders
TOP_BLOCK_GDS = $(BUILD)/vote_tile/6_final.gds $(BUILD)/verifier/6_final.gds
$(TOP_DIR)/gds.key: $(TOP_DIR)/6_final.odb $(TOP_BLOCK_GDS) FORCE
	$(call stage_key,$@,$(TOP_DIR)/6_final.def $(TOP_BLOCK_GDS) flow/common/gds.py flow/top/merge_gds.py flow/settings.mk,$(CELL_GDS) $(GDS_ALLOW_EMPTY))
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.key
	$(PYTHON) flow/common/gds.py --def $(TOP_DIR)/6_final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_BLOCK_LEFS) --gds $(CELL_GDS) --allow_empty $(GDS_ALLOW_EMPTY) vote_tile verifier \
	  --output $(TOP_DIR)/6_final_top.gds > $(TOP_DIR)/6_final_gds.log 2>&1 || { tail $(TOP_DIR)/6_final_gds.log; exit 1; }
	$(PYTHON) flow/top/merge_gds.py --top $(TOP_DIR)/6_final_top.gds --blocks $(TOP_BLOCK_GDS) \
	  --allow_empty $(GDS_ALLOW_EMPTY) --output $@ >> $(TOP_DIR)/6_final_gds.log 2>&1 || { tail $(TOP_DIR)/6_final_gds.log; exit 1; }
	@grep -h "^merge" $(TOP_DIR)/6_final_gds.log

# Top nets may cross a partition only north to south on M7
$(TOP_DIR)/crossings.log: $(TOP_DIR)/6_final.odb flow/top/check_crossings.py
	$(call run_logged,$(PYTHON) flow/top/check_crossings.py --def $(TOP_DIR)/6_final.def --lef $(TOP_BLOCK_LEFS),$@.new)
	@mv $@.new $@

# The same check on a layout with one east-west M7 wire over a tile, which it must refuse
checks-crossings-bad-case: $(TOP_DIR)/6_final.odb
	$(PYTHON) flow/top/check_crossings.py --def $(TOP_DIR)/6_final.def --lef $(TOP_BLOCK_LEFS) --add_bad_wire \
	  > $(TOP_DIR)/crossings_bad_case.log 2>&1; test $$? -eq 1 || { cat $(TOP_DIR)/crossings_bad_case.log; exit 1; }
	@grep "crossings: FAIL, 1 shapes" $(TOP_DIR)/crossings_bad_case.log || { cat $(TOP_DIR)/crossings_bad_case.log; exit 1; }

.PHONY: cts-$(TOP) grt-$(TOP) route-$(TOP) final-$(TOP) gds-$(TOP) layout-$(TOP) checks-crossings-bad-case
cts-$(TOP): place-$(TOP) $(foreach stage,4_0_tree 4_1_cts 4_2_repair 4_3_hold,$(TOP_DIR)/$(stage).odb $(TOP_DIR)/$(stage).png)
grt-$(TOP): cts-$(TOP) $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.png
route-$(TOP): grt-$(TOP) $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.png
final-$(TOP): route-$(TOP) $(TOP_DIR)/5_3_fill.odb $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.png $(TOP_DIR)/crossings.log
gds-$(TOP): final-$(TOP) $(TOP_DIR)/6_final.gds
layout-$(TOP): gds-$(TOP)

# Checks of the floorplan and scan targets, each level on its placed DEF
CHECKS_DIR = $(BUILD)/checks
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)
CHECK_FLOW_vote_tile := flow/common/settings.tcl flow/common/tapcell.tcl flow/partition/floorplan.tcl flow/partition/place.tcl
CHECK_FLOW_verifier := $(CHECK_FLOW_vote_tile)
CHECK_FLOW_eggplant_fpd = flow/top/floorplan.tcl flow/top/place.tcl $(TOP_DIR)/geometry.tcl
UTILIZATION_TARGET_vote_tile := 54
UTILIZATION_TARGET_verifier := 52

.PHONY: checks checks-vote_tile checks-verifier checks-$(TOP) checks-bad-cases
checks: checks-vote_tile checks-verifier checks-$(TOP)

checks-vote_tile checks-verifier: checks-%: $(BUILD)/%/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	$(call run_logged,$(PYTHON) scripts/checks/utilization.py --def $(BUILD)/$*/3_place.def \
	  --lef $(CHECK_LEFS) $(call macro_lefs,$*) --target $(UTILIZATION_TARGET_$*),$(CHECKS_DIR)/$*_utilization.log)
	$(call run_logged,$(PYTHON) scripts/checks/slvt_share.py --netlist $(BUILD)/$*/1_synth.v,\
	  $(CHECKS_DIR)/$*_slvt.log)
	$(call run_logged,$(PYTHON) scripts/checks/floorplan_targets.py --level $* --def $(BUILD)/$*/3_place.def \
	  --lef $(CHECK_LEFS) $(call macro_lefs,$*) --flow $(CHECK_FLOW_$*),$(CHECKS_DIR)/$*_targets.log)

checks-$(TOP): $(TOP_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	$(call run_logged,$(PYTHON) scripts/checks/channel_widths.py --def $(TOP_DIR)/3_place.def \
	  --lef $(TOP_BLOCK_LEFS),$(CHECKS_DIR)/$(TOP)_channel_widths.log)
	$(call run_logged,$(PYTHON) scripts/checks/channel_nets.py --def $(TOP_DIR)/3_place.def \
	  --lef $(CHECK_LEFS) $(TOP_BLOCK_LEFS),$(CHECKS_DIR)/$(TOP)_channel_nets.log)
	$(call run_logged,$(PYTHON) scripts/checks/slvt_share.py --netlist $(TOP_DIR)/1_synth.v,\
	  $(CHECKS_DIR)/$(TOP)_slvt.log)
	$(call run_logged,$(PYTHON) scripts/checks/floorplan_targets.py --level $(TOP) --def $(TOP_DIR)/3_place.def \
	  --lef $(CHECK_LEFS) $(TOP_BLOCK_LEFS) --flow $(CHECK_FLOW_$(TOP)),$(CHECKS_DIR)/$(TOP)_targets.log)

checks-bad-cases:
	$(PYTHON) scripts/checks/bad_cases.py --folder $(CHECKS_DIR)/bad_cases

# Spare cells

# The top's groups, as the partitions' in flow/settings.mk. Its logic lies in thin bands between
# the partitions, so the groups reach farther. The reach is what a spare BUFx2 or INVx2 (about
# 3.2 kohm at SS) can drive over the top's wires within the 224 ps of slew that the top's repairs keep,
# about 83 um by the plan's slew estimate, rounded down. A route runs along the axes, so the reach is
# measured so. Spread by that measure on run 84's placement, 14 groups reach 79.0 um, 16 reach 78.0 um
# and 17 reach 65.0 um of every free core point before legalizing.
SPARE_UNITS_$(TOP) := {sequencer u_sequencer.*} {distributor u_distributor.*} {register_file u_register_file.*}
SPARE_GROUPS_$(TOP) := 17
SPARE_DISTANCE_$(TOP) := 80
SPARE_METRIC_$(TOP) := axes
$(TOP_DIR)/3_place.odb: private export SPARE_METRIC := $(SPARE_METRIC_$(TOP))
TOP_SPARE_SETTINGS = $(SPARE_GROUP) $(SPARE_TIES) $(SPARE_CLOCK) $(SPARE_UNITS_$(TOP)) $(SPARE_GROUPS_$(TOP)) \
  $(SPARE_DISTANCE_$(TOP)) $(SPARE_METRIC_$(TOP))
