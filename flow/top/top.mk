# Top level layout and the floorplan checks

TOP := eggplant_fpd
TOP_DIR = $(BUILD)/$(TOP)
TOP_BLOCK_LEFS = $(BUILD)/vote_tile/vote_tile.lef $(BUILD)/verifier/verifier.lef
TOP_BLOCK_LIBS = $(BUILD)/vote_tile/vote_tile_ss.lib $(BUILD)/verifier/verifier_ss.lib
TOP_FLOW := flow/top/floorplan.py flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/place.tcl flow/top/top.mk
TOP_PLACE_DENSITY := 0.55

# The top's own chains: chain 10 on the core clock, chain 11 on the register clock
TOP_SCAN_CHAINS := {clk {scan_in[10] scan_out[10]}} {reg_clk {scan_in[11] scan_out[11]}}

# Give the top's stages the partitions as blocks. Settings on a target outrank those on the level's pattern.
TOP_STAGES = $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/3_place.odb
$(TOP_STAGES): export MACRO_LEFS = $(TOP_BLOCK_LEFS)
$(TOP_STAGES): export MACRO_LIBS = $(TOP_BLOCK_LIBS)
$(TOP_STAGES): export SCAN_CHAINS = $(TOP_SCAN_CHAINS)
$(TOP_STAGES): export PLACE_DENSITY = $(TOP_PLACE_DENSITY)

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
	$(call stage_key,$@,$< flow/top/place.tcl constraints/$(TOP).sdc $(FLOW_COMMON),$(TOP_PLACE_DENSITY) $(TOP_SCAN_CHAINS))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.key
	$(call run_layout,flow/top/place.tcl,$(TOP_DIR)/3_place.log)

.PHONY: floorplan-$(TOP) pdn-$(TOP) place-$(TOP)
floorplan-$(TOP): $(TOP_DIR)/2_1_floorplan.odb
pdn-$(TOP): $(TOP_DIR)/2_2_pdn.odb
place-$(TOP): $(TOP_DIR)/3_place.odb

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
