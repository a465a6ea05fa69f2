# Sign-off of every level from its sources, then the project's own checks

# Run with make -j4: the two partitions build and are judged side by side, and the top's layout and
# the ECO build beside their runs. Four jobs a run keep those runs within the cores. The top's run
# starts once the partitions' runs have ended, so it takes twice as many.
SIGNOFF_JOBS ?= 4
SIGNOFF_JOBS_eggplant_fpd ?= 8
SIGNOFF_FLAGS ?= --record
SIGNOFF_LEVELS := vote_tile verifier eggplant_fpd

# Each run keeps its log, time, peak memory and exit status in build/, and never stops make, so that
# the runs and checks after it still go; the target signoff fails at the end on any run that failed.
# $(call signoff_run,CONFIGURATION,NAME)
signoff_run = /usr/bin/time -f "$(2): %e s, %M kB" signoff run $(1) -j $(or $(SIGNOFF_JOBS_$(2)),$(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) \
  > $(BUILD)/signoff_$(2).log 2>&1; echo $$? > $(BUILD)/signoff_$(2).status; tail -3 $(BUILD)/signoff_$(2).log

.PHONY: signoff own-checks $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: own-checks ir-budgets
	@status=0; \
	for name in $(SIGNOFF_LEVELS) vote_tile_eco eggplant_fpd_eco; do \
	  echo "$$name: $$(tail -1 $(BUILD)/signoff_$$name.log 2>/dev/null || echo 'no run')"; \
	  test "$$(cat $(BUILD)/signoff_$$name.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status

# The partitions side by side; the top's check of its levels reads both partitions' runs
signoff-vote_tile: layout-vote_tile views-vote_tile
	@mkdir -p $(BUILD)
	$(call signoff_run,signoff/vote_tile.toml,vote_tile)
signoff-verifier: layout-verifier views-verifier
	@mkdir -p $(BUILD)
	$(call signoff_run,signoff/verifier.toml,verifier)
signoff-eggplant_fpd: layout-eggplant_fpd | signoff-vote_tile signoff-verifier
	$(call signoff_run,signoff/eggplant_fpd.toml,eggplant_fpd)

# Scan shift, four-state run, flat timing and the floorplan targets, on the frozen and the ECO hierarchy
# once their layouts stand, beside the sign-off runs
.PHONY: ir-budgets
signoff: ir-budgets
# Flat timing reads the top's hand-off constraints of both hierarchies
OWN_CHECK_CONSTRAINTS = $(foreach hierarchy,frozen eco,$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(BUILD)/handoff/$(hierarchy)/eggplant_fpd_$(mode)_$(corner).sdc)))
own-checks: layout-eggplant_fpd eco eco-top $(OWN_CHECK_CONSTRAINTS)
	@status=0; \
	$(MAKE) --no-print-directory -k project-checks checks checks-bad-cases CHECK_DEPENDS=0 || status=1; \
	$(MAKE) --no-print-directory -k eco-checks CHECK_DEPENDS=0 || status=1; \
	exit $$status

# IR drop of the levels stacked on one rail, from the whole runs
ir-budgets: | signoff-eggplant_fpd signoff-eggplant_fpd_eco
	@status=0; \
	$(MAKE) --no-print-directory ir-budget || status=1; \
	$(MAKE) --no-print-directory eco-ir-budget || status=1; \
	exit $$status

# The suppression ECO: the tile as soon as its database is built, the top once the ECO tile and the
# verifier have passed
signoff: signoff-vote_tile_eco signoff-eggplant_fpd_eco
