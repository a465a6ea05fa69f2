# Sign-off of every level from its sources, then the project's own checks

SIGNOFF_JOBS ?= 8
SIGNOFF_LEVELS := vote_tile verifier eggplant_fpd

.PHONY: signoff own-checks $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: own-checks

# Run one level at a time, the partitions first, since the top's check of its levels reads their runs
signoff-vote_tile: layout-vote_tile views-vote_tile
	signoff run signoff/vote_tile.toml -j $(SIGNOFF_JOBS) --record
signoff-verifier: layout-verifier views-verifier | signoff-vote_tile
	signoff run signoff/verifier.toml -j $(SIGNOFF_JOBS) --record
signoff-eggplant_fpd: layout-eggplant_fpd | signoff-verifier
	signoff run signoff/eggplant_fpd.toml -j $(SIGNOFF_JOBS) --record

# The suppression ECO on the tile, after the frozen design's runs
signoff: signoff-vote_tile_eco
signoff-vote_tile_eco: | signoff-eggplant_fpd

# Scan shift, four-state run, flat timing, floorplan targets and the IR budget
own-checks: | signoff-eggplant_fpd
	$(MAKE) --no-print-directory -k project-checks checks ir-budget checks-bad-cases CHECK_DEPENDS=0
