# Hand-off views for chip integration

# Hierarchy of the views, the frozen one unless HANDOFF=eco names the suppression ECO's tile
HANDOFF ?= frozen
HANDOFF_MODES := func shift

.PHONY: handoff handoff-frozen handoff-eco budgets budget-check budget-check-test
handoff: handoff-$(HANDOFF)

# Partition budgets: each mode's constraints resolved on the routed partition, one corner a session
# $(call budget_rules,DIR,LEVEL): the budgets of LEVEL from the final stage in DIR
BUDGET_NAMES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(1)_$(mode)_$(corner).sdc))
define budget_rules
$(1)/budgets.key: $(1)/6_final.odb FORCE
	$$(call stage_key,$$@,$$< $(1)/6_final.spef flow/partition/budgets.tcl constraints/$(2).sdc $$(PARTITION_COMMON),$$(HANDOFF_MODES) $$(CORNERS) $$(LAYOUT_SETTINGS))
$(addprefix $(1)/,$(call BUDGET_NAMES,$(2))) &: $(1)/budgets.key
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),MODE=$(mode) CORNER=$(corner) $(call run_layout,flow/partition/budgets.tcl,$(1)/budgets_$(mode)_$(corner).log)
	))
	@grep -h "^budgets:" $(1)/budgets_*.log
endef
$(foreach level,$(PARTITIONS),$(eval $(call budget_rules,$(BUILD)/$(level),$(level))))
$(eval $(call budget_rules,$(ECO_DIR),vote_tile))
budgets: $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/$(level)/,$(call BUDGET_NAMES,$(level))))

# The budget check's timer, views and corners; BUDGET_RESOLVED= names other resolved files
BUDGET_CHECK_DIR ?= $(BUILD)/budget_check
BUDGET_CHECK_ARGUMENTS = --lefs $(TECH_LEF) $(CELL_LEFS) --libs ss "$(SS_LIBS)" --libs tt "$(TT_LIBS)" \
  --libs ff "$(FF_LIBS)" --modes $(HANDOFF_MODES) --tool "$(CHECK_LAYOUT)" --threads $(THREADS)
budget-check: budget-check-$(HANDOFF)
budget-check-test: budget-check-test-$(HANDOFF)

# $(call handoff_rules,NAME,TILE_DIR): the views of the top with the vote tile of TILE_DIR
define handoff_rules
HANDOFF_BLOCK_LIBS_$(1) = $(foreach corner,$(CORNERS),$(2)/vote_tile_$(corner).lib $(BUILD)/verifier/verifier_$(corner).lib)
HANDOFF_TOP_VIEWS_$(1) = $(BUILD)/handoff/$(1)/eggplant_fpd.lef \
  $(foreach corner,$(CORNERS),$(BUILD)/handoff/$(1)/eggplant_fpd_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(BUILD)/handoff/$(1)/eggplant_fpd_$(mode)_$(corner).sdc))

# Session environment of the top's views
$(BUILD)/handoff/$(1)/%: export LEVEL := eggplant_fpd
$(BUILD)/handoff/$(1)/%: export BUILD_DIR := $(BUILD)/eggplant_fpd
$(BUILD)/handoff/$(1)/%: export HANDOFF_DIR := $(BUILD)/handoff/$(1)
$(BUILD)/handoff/$(1)/%: export SDC_FILE := constraints/eggplant_fpd.sdc
$(BUILD)/handoff/$(1)/%: export MACRO_LIBS :=
$(BUILD)/handoff/$(1)/%: export MACRO_LEFS := $(2)/vote_tile.lef $(BUILD)/verifier/verifier.lef
$(BUILD)/handoff/$(1)/%: export BLOCK_LIBS_SS := $(2)/vote_tile_ss.lib $(BUILD)/verifier/verifier_ss.lib
$(BUILD)/handoff/$(1)/%: export BLOCK_LIBS_TT := $(2)/vote_tile_tt.lib $(BUILD)/verifier/verifier_tt.lib
$(BUILD)/handoff/$(1)/%: export BLOCK_LIBS_FF := $(2)/vote_tile_ff.lib $(BUILD)/verifier/verifier_ff.lib

# Abstract, a timing model per corner and the constraints of each mode, each in a session of its own
$(BUILD)/handoff/$(1)/views.key: $(BUILD)/eggplant_fpd/6_final.odb $$(HANDOFF_BLOCK_LIBS_$(1)) $(2)/vote_tile.lef \
  $(BUILD)/verifier/verifier.lef FORCE
	$$(call stage_key,$$@,$$(filter-out FORCE,$$^) $(BUILD)/eggplant_fpd/6_final.spef $(BUILD)/eggplant_fpd/geometry.tcl flow/top/views.tcl flow/top/settings.tcl \
	  constraints/eggplant_fpd.sdc $$(FLOW_COMMON),$$(CORNERS) $$(HANDOFF_MODES) $$(LAYOUT_SETTINGS))
$$(HANDOFF_TOP_VIEWS_$(1)) &: $(BUILD)/handoff/$(1)/views.key
	@mkdir -p $(BUILD)/handoff/$(1)/sessions
	$(foreach view,$(CORNERS) $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(CORNERS))),VIEW=$(view) $(call run_layout,flow/top/views.tcl,$(BUILD)/handoff/$(1)/sessions/views_$(view).log)
	)
	@grep -h "^views:" $(BUILD)/handoff/$(1)/sessions/views_*.log

# Netlists and parasitics of every level, copied from their final stages
$(BUILD)/handoff/$(1)/eggplant_fpd.v: $(BUILD)/eggplant_fpd/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/eggplant_fpd/6_final.v $$@
$(BUILD)/handoff/$(1)/eggplant_fpd.spef: $(BUILD)/eggplant_fpd/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/eggplant_fpd/6_final.spef $$@
$(BUILD)/handoff/$(1)/vote_tile%: $(2)/vote_tile%
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/handoff/$(1)/verifier%: $(BUILD)/verifier/verifier%
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_BUDGETS_$(1) = $(foreach block,vote_tile verifier,$(addprefix $(BUILD)/handoff/$(1)/,$(call BUDGET_NAMES,$(block))))
HANDOFF_FILES_$(1) = $$(HANDOFF_TOP_VIEWS_$(1)) $(BUILD)/handoff/$(1)/eggplant_fpd.gds \
  $(BUILD)/handoff/$(1)/eggplant_fpd.v $(BUILD)/handoff/$(1)/eggplant_fpd.spef $$(HANDOFF_BUDGETS_$(1)) \
  $(foreach block,vote_tile verifier,$(BUILD)/handoff/$(1)/$(block).v \
    $(foreach corner,$(CORNERS),$(BUILD)/handoff/$(1)/$(block)_$(corner).spef))

# List each file with its size, digest and source
$(BUILD)/handoff/$(1)/MANIFEST: $$(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(BUILD)/handoff/$(1) --hierarchy $(1) --output $$@.new \
	  --entry eggplant_fpd.gds $$(HANDOFF_GDS_SOURCE_$(1)) \
	  --entry eggplant_fpd.lef $(BUILD)/eggplant_fpd/6_final.odb "abstract, flow/top/views.tcl" \
	  $$(foreach corner,$$(CORNERS),--entry eggplant_fpd_$$(corner).lib $(BUILD)/eggplant_fpd/6_final.odb \
	    "timing model at $$(corner) with the partitions' $$(corner) views, flow/top/views.tcl") \
	  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(CORNERS),\
	    --entry eggplant_fpd_$$(mode)_$$(corner).sdc constraints/eggplant_fpd.sdc \
	      "mode $$(mode) resolved at $$(corner) on the routed top, flow/top/views.tcl")) \
	  --entry eggplant_fpd.v $(BUILD)/eggplant_fpd/6_final.v "top final stage" \
	  --entry eggplant_fpd.spef $(BUILD)/eggplant_fpd/6_final.spef "top final stage extraction" \
	  --entry vote_tile.v $(2)/vote_tile.v "tile views" \
	  --entry verifier.v $(BUILD)/verifier/verifier.v "verifier views" \
	  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(CORNERS),\
	    --entry vote_tile_$$(mode)_$$(corner).sdc constraints/vote_tile.sdc \
	      "tile budgets of mode $$(mode) resolved at $$(corner) on $(2)/6_final.odb, flow/partition/budgets.tcl" \
	    --entry verifier_$$(mode)_$$(corner).sdc constraints/verifier.sdc \
	      "verifier budgets of mode $$(mode) resolved at $$(corner) on $(BUILD)/verifier/6_final.odb, flow/partition/budgets.tcl")) \
	  $$(foreach corner,$$(CORNERS),--entry vote_tile_$$(corner).spef $(2)/vote_tile_$$(corner).spef "tile views" \
	    --entry verifier_$$(corner).spef $(BUILD)/verifier/verifier_$$(corner).spef "verifier views")
	@mv $$@.new $$@

handoff-$(1): $(BUILD)/handoff/$(1)/MANIFEST

# Time each partition at every corner with its own constraints and with the hand-off budgets
BUDGET_PARTITIONS_$(1) = --partition vote_tile $(2) constraints/vote_tile.sdc "$(call macro_lefs,vote_tile)" \
    "$(call macro_libs,vote_tile)" \
  --partition verifier $(BUILD)/verifier constraints/verifier.sdc "$(call macro_lefs,verifier)" "$(call macro_libs,verifier)"
.PHONY: budget-check-$(1) budget-check-test-$(1)
budget-check-$(1): $$(HANDOFF_BUDGETS_$(1)) $(2)/6_final.odb $(BUILD)/verifier/6_final.odb
	$(PYTHON) scripts/timing/budget_check.py $$(BUDGET_PARTITIONS_$(1)) $$(BUDGET_CHECK_ARGUMENTS) \
	  --resolved '$$(or $$(BUDGET_RESOLVED),$(BUILD)/handoff/$(1)/{partition}_{mode}_{corner}.sdc)' \
	  --build $$(BUDGET_CHECK_DIR)/$(1)

# Budget check on copies with one minimum input delay changed, with a file missing and with a variable
budget-check-test-$(1): $$(HANDOFF_BUDGETS_$(1)) $(2)/6_final.odb $(BUILD)/verifier/6_final.odb
	$(PYTHON) scripts/timing/test_budget_check.py --resolved $(BUILD)/handoff/$(1) \
	  --build $(BUILD)/budget_check_test/$(1) -- $$(BUDGET_PARTITIONS_$(1)) $$(BUDGET_CHECK_ARGUMENTS)
endef

# Frozen hierarchy with the top's merged GDS as it stands
$(eval $(call handoff_rules,frozen,$(BUILD)/vote_tile))
HANDOFF_GDS_SOURCE_frozen = $(BUILD)/eggplant_fpd/6_final.gds "top GDS merge"
$(BUILD)/handoff/frozen/eggplant_fpd.gds: $(BUILD)/eggplant_fpd/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ECO hierarchy with the top's GDS merged again around the ECO tile
$(eval $(call handoff_rules,eco,$(BUILD)/eco))
HANDOFF_GDS_SOURCE_eco = $(ECO_TOP_DIR)/6_final.gds "GDS merge with the ECO tile"
$(BUILD)/handoff/eco/eggplant_fpd.gds: $(ECO_TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
