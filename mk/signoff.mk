# Sign-off of every level from its sources, then the project's own checks

# Run with make -j4: the two partitions build and are judged side by side, and the top's layout and
# the ECO build beside their runs. Four jobs a run keep four such runs within the cores.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record
SIGNOFF_LEVELS := vote_tile verifier eggplant_fpd

# $(call signoff_run,CONFIGURATION,NAME)
signoff_run = /usr/bin/time -f "$(2): %e s, %M kB" signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  > $(BUILD)/signoff_$(2).log 2>&1; status=$$?; tail -3 $(BUILD)/signoff_$(2).log; exit $$status

.PHONY: signoff own-checks $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: own-checks

# The partitions side by side; the top's check of its levels reads both partitions' runs
signoff-vote_tile: layout-vote_tile views-vote_tile
	@mkdir -p $(BUILD)
	$(call signoff_run,signoff/vote_tile.toml,vote_tile)
signoff-verifier: layout-verifier views-verifier
	@mkdir -p $(BUILD)
	$(call signoff_run,signoff/verifier.toml,verifier)
signoff-eggplant_fpd: layout-eggplant_fpd | signoff-vote_tile signoff-verifier
	$(call signoff_run,signoff/eggplant_fpd.toml,eggplant_fpd)

# Scan shift, four-state run, flat timing, floorplan targets and the IR budget, then the same on the
# ECO hierarchy
own-checks: | signoff-eggplant_fpd signoff-eggplant_fpd_eco
	$(MAKE) --no-print-directory -k project-checks checks ir-budget checks-bad-cases CHECK_DEPENDS=0
	$(MAKE) --no-print-directory -k eco-checks eco-ir-budget CHECK_DEPENDS=0

# The suppression ECO: the tile as soon as its database is built, the top once the ECO tile and the
# verifier have passed
signoff: signoff-vote_tile_eco signoff-eggplant_fpd_eco
