# Continuous integration

include tools/equivalence/equivalence.mk

CI_DIR = $(BUILD)/ci
CI_THREADS ?= 8
SIGNOFF_DIR := build/signoff

# Mutants joined once the testbench passed, and coverage at RTL freeze; CI_MUTANTS=0 leaves mutants out
comma := ,
CI_MUTANTS ?= 1
CI_FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: ci ci-signoff-function test-model ci-place ci-equivalence ci-early ci-early-inputs ci-targets
ci: ci-signoff-function test-model ci-place ci-equivalence ci-early ci-targets

# Sign-off of the RTL and testbench
ci-signoff-function:
	scripts/ci/verdict.sh $(CI_DIR)/signoff_function.log \
	  signoff run signoff/eggplant_fpd.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(SIGNOFF_DIR)/ci-function

# Reference model
test-model:
	python3 -m pytest -q tests/unit

# Tile through global placement, with the flow's checks of constraints, macros and supplies
ci-place: place-vote_tile

# Placed tile against its RTL
ci-equivalence: equivalence

# Early sign-off of every level: the partitions on their placed DEF, the top on its netlist.
# The partitions' views come from the routed layout, which CI does not build, so the top is judged
# with the partitions as black boxes.
CI_LEVELS := vote_tile verifier eggplant_fpd
CI_EARLY_INPUT_vote_tile = $(BUILD)/vote_tile/3_place.def
CI_EARLY_INPUT_verifier = $(BUILD)/verifier/3_place.def
CI_EARLY_INPUT_eggplant_fpd = $(BUILD)/eggplant_fpd/1_synth.v

ci-early-inputs:
	$(MAKE) --no-print-directory -j 2 place-vote_tile place-verifier
	$(MAKE) --no-print-directory synth-eggplant_fpd

# Run the levels one after another, since sign-off runs one at a time, and report every level
ci-early: ci-early-inputs
	@status=0; \
	for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-early-$$level || status=1; \
	done; \
	exit $$status

define ci_early_rules
.PHONY: ci-early-$(1)
ci-early-$(1):
	scripts/ci/verdict.sh $(CI_DIR)/signoff_early_$(1).log \
	  signoff run signoff/$(1).toml --early $(CI_EARLY_INPUT_$(1)) -j $(CI_THREADS) --out $(SIGNOFF_DIR)/ci-early-$(1)
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_early_rules,$(level))))

# Floorplan and scan targets of the placed partitions, and the same checks on bad inputs.
# The top's checks need its placement on the partitions' routed views, so they run outside CI.
CI_TARGET_CHECKS := scripts/checks/floorplan_targets.py scripts/checks/utilization.py scripts/checks/bad_cases.py
ci-targets: ci-early-inputs
	@missing="$(filter-out $(wildcard $(CI_TARGET_CHECKS)),$(CI_TARGET_CHECKS))"; \
	if [ -n "$$missing" ]; then echo "ci-targets: missing $$missing"; exit 1; fi
	$(MAKE) --no-print-directory -k checks-vote_tile checks-verifier checks-bad-cases
