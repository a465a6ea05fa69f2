# Suppression ECO on the routed vote tile

ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/suppress2.patch
ECO_LEVELS ?= $(BUILD)
ECO_FROZEN ?= $(ECO_LEVELS)/vote_tile
ECO_BENCH := tb/eggplant_fpd_tb.sv
ECO_RTL := $(addprefix $(ECO_DIR)/,$(RTL_vote_tile))
ECO_SOURCES := $(ECO_RTL) $(ECO_DIR)/$(ECO_BENCH)
ECO_SCRIPTS := $(wildcard flow/eco/*.tcl flow/eco/*.py)

# Session environment of the ECO stages: the tile's libraries, memories and constraints
$(ECO_DIR)/%: export LEVEL := vote_tile
$(ECO_DIR)/%: export BUILD_DIR := $(ECO_DIR)
$(ECO_DIR)/%: export FROZEN_DIR := $(ECO_FROZEN)
$(ECO_DIR)/%: export SDC_FILE := constraints/vote_tile.sdc
$(ECO_DIR)/%: export MACRO_LIBS := $(call macro_libs,vote_tile)
$(ECO_DIR)/%: export MACRO_LEFS := $(call macro_lefs,vote_tile)
$(ECO_DIR)/%: export ECO_ROOM := $(ECO_ROOM_vote_tile)
$(ECO_DIR)/%: export PORT_BUFFERS := $(PORT_BUFFERS_vote_tile)
$(ECO_DIR)/%: export HOLD_MARGIN_GRT := $(HOLD_MARGIN_GRT_vote_tile)
$(ECO_DIR)/%: export HOLD_MARGIN_ROUTED := $(HOLD_MARGIN_ROUTED_vote_tile)

.PHONY: eco eco-rtl eco-synth eco-patch eco-place eco-route eco-final eco-gds eco-views
eco: eco-rtl eco-gds eco-views

# Copy the tile's RTL and the testbench, and apply the patch to the copies, so that the frozen
# sources stay as they are
$(ECO_DIR)/rtl.key: FORCE
	$(call stage_key,$@,$(RTL_vote_tile) $(ECO_BENCH) $(ECO_PATCH),)
$(ECO_SOURCES) &: $(ECO_DIR)/rtl.key
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp --parents $(RTL_vote_tile) $(ECO_BENCH) $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to the copies in $(ECO_DIR)"
eco-rtl: $(ECO_SOURCES)

# Synthesize the patched copy as the tile is synthesized
$(ECO_DIR)/synth.key: $(ECO_RTL) FORCE
	$(call stage_key,$@,$(ECO_RTL) constraints/vote_tile.sdc tools/synth.tcl flow/settings.mk tools/tools.mk,$(SS_LIBS) $(DONT_USE))
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.key
	@echo "synthesis: vote_tile with $(ECO_PATCH)"
	SYNTH_TOP=vote_tile SYNTH_OUT=$(ECO_DIR) SYNTH_FILES="$(ECO_RTL)" SYNTH_PARAMS="" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/vote_tile.sdc \
	  $(SYNTHESIZE) > $(ECO_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(ECO_DIR)/1_synth_results.txt
eco-synth: $(ECO_DIR)/1_synth.v

# Copy the frozen routed tile, which the ECO never writes into
$(ECO_DIR)/frozen.key: $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.def $(ECO_FROZEN)/6_final.v FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^),)
$(ECO_DIR)/0_frozen.odb $(ECO_DIR)/0_frozen.def $(ECO_DIR)/0_frozen.v &: $(ECO_DIR)/frozen.key
	cp $(ECO_FROZEN)/6_final.odb $(ECO_DIR)/0_frozen.odb
	cp $(ECO_FROZEN)/6_final.def $(ECO_DIR)/0_frozen.def
	cp $(ECO_FROZEN)/6_final.v $(ECO_DIR)/0_frozen.v

# Functional patch: compare the registers' cones, build the changed ones into the routed netlist, sweep
$(ECO_DIR)/patch.key: $(ECO_DIR)/0_frozen.v $(ECO_DIR)/0_frozen.def $(ECO_DIR)/1_synth.v FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) flow/eco/functional_patch.py flow/eco/netlist.py,$(SS_LIBS) $(CELL_LEFS))
$(ECO_DIR)/5_1_patch_edits.tcl: $(ECO_DIR)/patch.key
	$(PYTHON) flow/eco/functional_patch.py --routed $(ECO_DIR)/0_frozen.v --synthesized $(ECO_DIR)/1_synth.v \
	  --def $(ECO_DIR)/0_frozen.def --lef $(CELL_LEFS) $(call macro_lefs,vote_tile) --liberty $(SS_LIBS) \
	  --tcl $@ --report $(ECO_DIR)/5_1_patch_report.txt > $(ECO_DIR)/5_1_patch_edits.log 2>&1 \
	  || { cat $(ECO_DIR)/5_1_patch_edits.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/5_1_patch_edits.log

# Apply the edits to the routed database and legalize the new cells
$(ECO_DIR)/place.key: $(ECO_DIR)/0_frozen.odb $(ECO_DIR)/5_1_patch_edits.tcl FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) flow/eco/patch.tcl $(PARTITION_COMMON),$(ROUTE_DONT_USE) $(LAYOUT_SETTINGS))
$(ECO_DIR)/5_1_patch.odb $(ECO_DIR)/5_1_patch_cells.txt &: $(ECO_DIR)/place.key
	$(call run_layout,flow/eco/patch.tcl,$(ECO_DIR)/5_1_patch.log)
	@grep -h "^eco:" $(ECO_DIR)/5_1_patch.log
eco-patch: $(ECO_DIR)/5_1_patch_edits.tcl
eco-place: $(ECO_DIR)/5_1_patch.odb

# Route the patched nets, keeping the frozen wires, and repair on extracted parasitics
$(ECO_DIR)/route.key: $(ECO_DIR)/5_1_patch.odb $(ECO_DIR)/5_1_patch_cells.txt FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) flow/eco/route.tcl $(call hooks,eco_route_repair) constraints/vote_tile.sdc $(PARTITION_COMMON),$(ROUTE_DONT_USE) $(GRT_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN_GRT_vote_tile) $(HOLD_MARGIN_ROUTED_vote_tile) $(LAYOUT_HOLD_OPTIONS) $(LAYOUT_REPAIR_DESIGN_OPTIONS) $(LAYOUT_SETTINGS))
$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/route.key
	$(call run_layout,flow/eco/route.tcl,$(ECO_DIR)/5_2_route.log)
	@grep -h "^summary\|^wns\|^tns\|^worst\|^Design area" $(ECO_DIR)/5_2_route.log
eco-route: $(ECO_DIR)/5_2_route.odb

# Fill, final netlist and extraction by the tile's own final stage, which reads 5_2_route.odb of the folder
$(ECO_DIR)/final.key: $(ECO_DIR)/5_2_route.odb FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) flow/partition/final.tcl $(call hooks,final) constraints/vote_tile.sdc $(PARTITION_COMMON),$(FILL_CELLS) $(LAYOUT_SETTINGS))
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v &: $(ECO_DIR)/final.key
	$(call run_layout,flow/partition/final.tcl,$(ECO_DIR)/6_final.log)
	@grep -h "^summary\|^wns\|^tns\|^worst\|^Design area" $(ECO_DIR)/6_final.log
eco-final: $(ECO_DIR)/6_final.odb

# GDS from the final DEF and the kit's cell layouts
$(ECO_DIR)/gds.key: $(ECO_DIR)/6_final.def FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) flow/common/gds.py,$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) $(GDS_ALLOW_EMPTY))
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/gds.key
	$(PYTHON) flow/common/gds.py --def $(ECO_DIR)/6_final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vote_tile) --gds $(CELL_GDS) --allow_empty $(GDS_ALLOW_EMPTY) \
	  --output $@ > $(ECO_DIR)/6_final_gds.log 2>&1 || { tail $(ECO_DIR)/6_final_gds.log; exit 1; }
eco-gds: $(ECO_DIR)/6_final.gds

# Views for the top, each corner in a session of its own
ECO_VIEWS := $(ECO_DIR)/vote_tile.lef $(ECO_DIR)/vote_tile.v \
  $(foreach corner,$(CORNERS),$(ECO_DIR)/vote_tile_$(corner).lib $(ECO_DIR)/vote_tile_$(corner).spef)
$(ECO_DIR)/views.key: $(ECO_DIR)/6_final.odb FORCE
	$(call stage_key,$@,$(filter-out FORCE,$^) flow/partition/views.tcl constraints/vote_tile.sdc $(PARTITION_COMMON),$(CORNERS) $(LAYOUT_SETTINGS))
$(ECO_VIEWS) &: $(ECO_DIR)/views.key
	CORNER=ss $(call run_layout,flow/partition/views.tcl,$(ECO_DIR)/views_ss.log)
	CORNER=tt $(call run_layout,flow/partition/views.tcl,$(ECO_DIR)/views_tt.log)
	CORNER=ff $(call run_layout,flow/partition/views.tcl,$(ECO_DIR)/views_ff.log)
eco-views: $(ECO_VIEWS)

# Sign-off of the ECO database against the tile's limits
.PHONY: signoff-vote_tile_eco
signoff-vote_tile_eco: eco
	$(call signoff_run,signoff/vote_tile_eco.toml,vote_tile_eco)

# Top level with the ECO tile. The tile keeps its outline and pins, so the top's own layout stays as
# it was routed, and only the GDS is merged again, with the ECO tile's layout in the tile's cells.
ECO_TOP_DIR := $(BUILD)/eggplant_fpd_eco
ECO_TOP_FROZEN ?= $(ECO_LEVELS)/eggplant_fpd
ECO_TOP_BLOCK_GDS = $(ECO_DIR)/6_final.gds $(ECO_LEVELS)/verifier/6_final.gds

.PHONY: eco-top eco-top-gds
eco-top: eco-top-gds

# Merge the top's own GDS, which its GDS step writes beside the merged one, with the ECO tile's
$(ECO_TOP_DIR)/gds.key: $(ECO_TOP_FROZEN)/6_final.gds $(ECO_TOP_BLOCK_GDS) FORCE
	$(call stage_key,$@,$(ECO_TOP_FROZEN)/6_final_top.gds $(ECO_TOP_BLOCK_GDS) flow/top/merge_gds.py,$(GDS_ALLOW_EMPTY))
$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/gds.key
	$(PYTHON) flow/top/merge_gds.py --top $(ECO_TOP_FROZEN)/6_final_top.gds --blocks $(ECO_TOP_BLOCK_GDS) \
	  --allow_empty $(GDS_ALLOW_EMPTY) --output $@ > $(ECO_TOP_DIR)/6_final_gds.log 2>&1 || { tail $(ECO_TOP_DIR)/6_final_gds.log; exit 1; }
	@grep -h "^merge" $(ECO_TOP_DIR)/6_final_gds.log
eco-top-gds: $(ECO_TOP_DIR)/6_final.gds

# Sign-off of the top with the ECO tile, after the partitions' runs, which its check of the levels reads
.PHONY: signoff-eggplant_fpd_eco
signoff-eggplant_fpd_eco: eco-top | signoff-vote_tile_eco signoff-verifier
	$(call signoff_run,signoff/eggplant_fpd_eco.toml,eggplant_fpd_eco)

# Checks beyond sign-off on the ECO hierarchy: the ECO tile with the frozen verifier and top
ECO_CHECKS_DIR = $(BUILD)/checks_eco
ECO_LEVEL_DEFS = --partition vote_tile $(ECO_DIR)/6_final.def --partition verifier $(ECO_LEVELS)/verifier/6_final.def
ECO_BLOCK_LEFS = $(ECO_DIR)/vote_tile.lef $(ECO_LEVELS)/verifier/verifier.lef
ECO_CHECK_TILE = $(if $(filter 1,$(CHECK_DEPENDS)),$(ECO_DIR)/6_final.odb)
ECO_CHECK_TOP = $(if $(filter 1,$(CHECK_DEPENDS)),$(ECO_DIR)/6_final.odb $(ECO_TOP_FROZEN)/6_final.odb)
ECO_SCAN_OPTIONS = --lefs $(CHECK_LEFS) --liberty $(SS_LIBS) --models $(CHECK_MODELS) --simulate $(CHECK_SIMULATE) \
  --trace_tool "$(CHECK_LAYOUT)" --threads $(CHECK_THREADS)

.PHONY: eco-checks eco-scan-sim eco-scan-sim-vote_tile eco-scan-sim-top eco-fourstate eco-flat-timing eco-ir-budget
eco-checks: eco-scan-sim eco-fourstate eco-flat-timing eco-slvt-final

# Scan shift through both chains of the ECO tile, and through every chain of the top with it
eco-scan-sim: eco-scan-sim-vote_tile eco-scan-sim-top
eco-scan-sim-vote_tile: $(ECO_CHECK_TILE)
	$(PYTHON) scripts/scan/scan_sim.py --level vote_tile $(ECO_DIR)/6_final.def $(ECO_SCAN_OPTIONS) \
	  --build $(ECO_CHECKS_DIR)/scan/vote_tile
eco-scan-sim-top: $(ECO_CHECK_TOP)
	$(PYTHON) scripts/scan/scan_sim.py --level eggplant_fpd $(ECO_TOP_FROZEN)/6_final.def $(ECO_LEVEL_DEFS) \
	  --block_lefs $(ECO_BLOCK_LEFS) $(ECO_SCAN_OPTIONS) --build $(ECO_CHECKS_DIR)/scan/eggplant_fpd

# Four-state run of the RTL top with the ECO tile's RTL, against the expected outputs of the wider suppression
eco-fourstate: $(if $(filter 1,$(CHECK_DEPENDS)),$(ECO_SOURCES))
	ECO_SIMULATE=$(CHECK_SIMULATE) $(PYTHON) scripts/sim/fourstate.py --design designs/eggplant_fpd_eco.json \
	  --simulate flow/eco/simulate_s2.sh --threads $(CHECK_THREADS) --build $(ECO_CHECKS_DIR)/fourstate

# Flat timing of the routed levels with the ECO tile in place of the frozen one
ECO_FLAT_VIEWS = --routed eggplant_fpd $(ECO_TOP_FROZEN)/6_final.v $(ECO_TOP_FROZEN)/$(FLAT_SPEF) \
  --routed vote_tile $(ECO_DIR)/6_final.v $(ECO_DIR)/$(FLAT_SPEF) \
  --routed verifier $(ECO_LEVELS)/verifier/6_final.v $(ECO_LEVELS)/verifier/$(FLAT_SPEF)
# The constraints are the ECO hierarchy's hand-off constraints, as flat-timing reads the frozen one's
ECO_FLAT_SDC_DEPENDS = $(if $(filter 1,$(CHECK_DEPENDS)),\
  $(foreach mode,func shift,$(foreach corner,ss ff,$(BUILD)/handoff/eco/eggplant_fpd_$(mode)_$(corner).sdc)))
eco-flat-timing: $(ECO_CHECK_TOP) $(ECO_FLAT_SDC_DEPENDS)
	$(PYTHON) scripts/timing/flat_timing.py --top eggplant_fpd $(ECO_FLAT_VIEWS) \
	  --libs ss "$(SS_LIBS) $(CHECK_MACRO_LIBS)" --libs ff "$(FF_LIBS) $(CHECK_MACRO_LIBS)" \
	  --tool "$(CHECK_LAYOUT)" --views_tool "$(CHECK_LAYOUT)" --threads $(CHECK_THREADS) \
	  --sdc '$(BUILD)/handoff/eco/eggplant_fpd_{mode}_{corner}.sdc' --build $(ECO_CHECKS_DIR)/flat_timing

# IR drop of each level against its share, from the whole sign-off runs of the ECO tile and the ECO top
eco-ir-budget:
	$(PYTHON) scripts/checks/ir_budget.py \
	  --top $(call SIGNOFF_REPORT,eggplant_fpd_eco) signoff/eggplant_fpd.limits.toml \
	  --partition vote_tile $(call SIGNOFF_REPORT,vote_tile_eco) signoff/vote_tile.limits.toml \
	  --partition verifier $(call SIGNOFF_REPORT,verifier) signoff/verifier.limits.toml

# SLVT share of the ECO tile's final netlist, and of the chip with four of them
.PHONY: eco-slvt-final
eco-slvt-final: $(if $(filter 1,$(CHECK_DEPENDS)),$(ECO_DIR)/6_final.v)
	@mkdir -p $(CHECKS2_DIR)
	$(call run_logged,$(PYTHON) scripts/checks/slvt_share.py --netlist $(ECO_DIR)/6_final.v*4 $(ECO_LEVELS)/verifier/6_final.v \
	  $(ECO_TOP_FROZEN)/6_final.v,$(CHECKS2_DIR)/eco_slvt_final.log)
