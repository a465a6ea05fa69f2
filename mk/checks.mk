# Checks beyond sign-off: scan shift, four-state run, flat timing and the unit benches

CHECKS2_DIR = $(BUILD)/checks2
CHECK_THREADS ?= 4
CHECK_LEVELS := vote_tile verifier eggplant_fpd
CHECK_PARTITIONS := vote_tile verifier
CHECK_TOP := eggplant_fpd

# The simulator runs through its wrapper, and the router's command runs the database and timing scripts
CHECK_SIMULATE := tools/sim/simulate.sh
CHECK_LAYOUT = $(LAYOUT)

# Views of the kit, the memories and the partitions
CHECK_MACRO_LEFS = $(foreach level,$(CHECK_PARTITIONS),$(call macro_lefs,$(level)))
CHECK_MACRO_LIBS = $(foreach level,$(CHECK_PARTITIONS),$(call macro_libs,$(level)))
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(CHECK_MACRO_LEFS)
CHECK_BLOCK_LEFS = $(foreach level,$(CHECK_PARTITIONS),$(BUILD)/$(level)/$(level).lef)
CHECK_BLOCK_LIBS = $(foreach level,$(CHECK_PARTITIONS),$(BUILD)/$(level)/$(level)_ss.lib)
CHECK_MODELS = $(wildcard tb/cells/*.sv tb/macros/*.sv)

# Each level's newest layout: the final DEF once it exists, else the placed one.
# CHECK_DEPENDS=0 runs the checks on the layouts as they stand, without bringing them up to date first.
CHECK_DEPENDS ?= 1
check_def = $(firstword $(wildcard $(BUILD)/$(1)/6_final.def) $(BUILD)/$(1)/3_place.def)
check_layout = $(if $(filter 1,$(CHECK_DEPENDS)),$(patsubst %.def,%.odb,$(call check_def,$(1))))

.PHONY: project-checks scan-sim scan-sim-test fourstate fourstate-test flat-timing flat-timing-test slvt-final
project-checks: scan-sim fourstate flat-timing budget-check budget-check-test slvt-final
scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

# Scan shift through every chain. The top is simulated with the partitions' netlists, so its chains 0 to 9
# are shifted through the partitions end to end.
SCAN_PARTITIONS_$(CHECK_TOP) = $(foreach level,$(CHECK_PARTITIONS),--partition $(level) $(call check_def,$(level)))
SCAN_DEPENDS_$(CHECK_TOP) = $(foreach level,$(CHECK_PARTITIONS),$(call check_layout,$(level)))
define scan_sim_rules
.PHONY: scan-sim-$(1)
scan-sim-$(1): $(call check_layout,$(1)) $(SCAN_DEPENDS_$(1))
	$(PYTHON) scripts/scan/scan_sim.py --level $(1) $(call check_def,$(1)) $(SCAN_PARTITIONS_$(1)) \
	  --lefs $(CHECK_LEFS) $(if $(SCAN_PARTITIONS_$(1)),--block_lefs $(CHECK_BLOCK_LEFS)) \
	  --liberty $(SS_LIBS) --models $(CHECK_MODELS) --simulate $(CHECK_SIMULATE) \
	  --trace_tool "$(CHECK_LAYOUT)" --threads $(CHECK_THREADS) --build $(CHECKS2_DIR)/scan/$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_sim_rules,$(level))))

# Scan check on a small design with a cut chain, a flop without scan enable and a flop without clock
scan-sim-test:
	$(PYTHON) scripts/scan/test_scan_sim.py --lefs $(TECH_LEF) $(CELL_LEFS) --liberty $(SS_LIBS) \
	  --models $(CHECK_MODELS) --simulate $(CHECK_SIMULATE) --trace_tool "$(CHECK_LAYOUT)" \
	  --build $(CHECKS2_DIR)/scan_test

# Four-state run of the RTL top with the testbench
fourstate:
	$(PYTHON) scripts/sim/fourstate.py --simulate $(CHECK_SIMULATE) --threads $(CHECK_THREADS) \
	  --build $(CHECKS2_DIR)/fourstate

# Four-state check with a partition port forced to X
fourstate-test:
	$(PYTHON) scripts/sim/test_fourstate.py --simulate $(CHECK_SIMULATE) --build $(CHECKS2_DIR)/fourstate_test

# Flat timing of the routed views once every level has them, else of the placed layouts with estimated wires.
# The final stage extracts one SPEF, which serves both corners, unless FLAT_SPEF names one per corner
# ({corner} stands for ss or ff). FLAT_ROUTED= times the placed layouts even where routed views exist.
FLAT_SPEF ?= 6_final.spef
FLAT_ROUTED ?= $(if $(strip $(foreach level,$(CHECK_LEVELS),\
  $(if $(wildcard $(BUILD)/$(level)/6_final.v),,missing))),,1)
FLAT_VIEWS = $(if $(FLAT_ROUTED),\
  $(foreach level,$(CHECK_LEVELS),--routed $(level) $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/$(FLAT_SPEF)),\
  $(foreach level,$(CHECK_LEVELS),--placed $(level) $(BUILD)/$(level)/3_place.def) \
  --lefs $(CHECK_LEFS) --block_lefs $(CHECK_BLOCK_LEFS) --block_libs $(CHECK_BLOCK_LIBS) --rc $(PLATFORM_DIR)/setRC.tcl)
FLAT_DEPENDS = $(if $(filter 1,$(CHECK_DEPENDS)),$(if $(FLAT_ROUTED),\
  $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/6_final.odb),\
  $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/3_place.odb)))
FLAT_ARGUMENTS = --top $(CHECK_TOP) $(FLAT_VIEWS) --libs ss "$(SS_LIBS) $(CHECK_MACRO_LIBS)" \
  --libs ff "$(FF_LIBS) $(CHECK_MACRO_LIBS)" --tool "$(CHECK_LAYOUT)" --views_tool "$(CHECK_LAYOUT)" \
  --threads $(CHECK_THREADS)

# Routed flat timing reads the top's hand-off constraints of each mode and corner, whose port budgets count
# from the mean clock at the top's own registers, where every functional port path begins or ends (plan,
# section Clock alignment of the partitions). The top's constraints read flat would count them from the mean over
# the partitions' registers too, which the partitions' alignment moves.
FLAT_SDC = $(if $(FLAT_ROUTED),$(BUILD)/handoff/frozen/$(CHECK_TOP)_{mode}_{corner}.sdc,constraints/$(CHECK_TOP).sdc)
FLAT_SDC_DEPENDS = $(if $(filter 1,$(CHECK_DEPENDS)),$(if $(FLAT_ROUTED),\
  $(foreach mode,func shift,$(foreach corner,ss ff,$(BUILD)/handoff/frozen/$(CHECK_TOP)_$(mode)_$(corner).sdc))))

flat-timing: $(FLAT_DEPENDS) $(FLAT_SDC_DEPENDS)
	$(PYTHON) scripts/timing/flat_timing.py $(FLAT_ARGUMENTS) --sdc '$(FLAT_SDC)' \
	  --build $(CHECKS2_DIR)/flat_timing

# Flat timing check with the core clock cut to a tenth, in the functional mode
flat-timing-test: $(FLAT_DEPENDS)
	$(PYTHON) scripts/timing/test_flat_timing.py $(FLAT_ARGUMENTS) --modes func --sdc constraints/$(CHECK_TOP).sdc \
	  --build $(CHECKS2_DIR)/flat_timing_test

# IR drop of each level against its share, from the levels' own sign-off runs, and stacked against the rail
SIGNOFF_REPORT = $(BUILD)/signoff/$(1)/report.json
.PHONY: ir-budget
ir-budget:
	$(PYTHON) scripts/checks/ir_budget.py --top $(call SIGNOFF_REPORT,$(CHECK_TOP)) signoff/$(CHECK_TOP).limits.toml \
	  $(foreach level,$(CHECK_PARTITIONS),--partition $(level) $(call SIGNOFF_REPORT,$(level)) signoff/$(level).limits.toml)

# SLVT share of each level's final netlist, after the tree, the repairs, the hold buffers and the top's
# alignment stages, and of the whole chip with its four tiles
SLVT_FINAL = $(BUILD)/vote_tile/6_final.v*4 $(BUILD)/verifier/6_final.v $(BUILD)/$(CHECK_TOP)/6_final.v
slvt-final: $(if $(filter 1,$(CHECK_DEPENDS)),$(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/6_final.odb))
	@mkdir -p $(CHECKS2_DIR)
	$(call run_logged,$(PYTHON) scripts/checks/slvt_share.py --netlist $(SLVT_FINAL),$(CHECKS2_DIR)/slvt_final.log)

# Unit benches of each level in the simulator (tb/unit/LEVEL/run_benches.sh), built under $(BUILD)/unit/LEVEL
# with two build jobs whatever THREADS says. A level fails if any of its benches fails to build, exits
# non-zero, reports an error or ends without its own PASS line. UNIT_REPLACE='SOURCE=FILE ...' builds each
# FILE in place of SOURCE, to check the benches on a faulty copy of a unit.
UNIT_LEVELS := vote_tile verifier top
UNIT_THREADS := 2
UNIT_REPLACE ?=
define unit_bench_rules
.PHONY: unit-benches-$(1)
unit-benches-$(1):
	BUILD_DIR=$(abspath $(BUILD))/unit/$(1) THREADS=$(UNIT_THREADS) UNIT_REPLACE='$(UNIT_REPLACE)' \
	  tb/unit/$(1)/run_benches.sh
endef
$(foreach level,$(UNIT_LEVELS),$(eval $(call unit_bench_rules,$(level))))

# Every level, each run even when one before it failed
.PHONY: unit-benches
unit-benches:
	@status=0; \
	for level in $(UNIT_LEVELS); do \
	  $(MAKE) --no-print-directory unit-benches-$$level || status=1; \
	done; \
	exit $$status
