# Proofs of the invariants behind unreachable mutants

FORMAL_DIR := $(BUILD)/formal
FORMAL_PROOFS := segments_slot sequencer_segments tracker_merge repeater_skid sequencer_frame_reset \
  tracker_reset_update bank_three_votes pos_drain_lanes pos_drain_clear pos_drain_control verify_segments \
  pos_drain_twelve
FORMAL_FALSE := segments_slot:open_start sequencer_segments:second_pulse tracker_merge:free_gap \
  repeater_skid:flush_any sequencer_frame_reset:fifteen_cycles tracker_reset_update:early_offer \
  bank_three_votes:four_lanes pos_drain_lanes:during_clear pos_drain_clear:any_abort \
  pos_drain_control:release_held verify_segments:free_start verify_segments:reset_clear \
  pos_drain_twelve:three_tiles

.PHONY: formal formal-test
formal: $(addprefix formal-,$(FORMAL_PROOFS))

# Run each proof and accept nothing but PASS: a failed, unknown or missing result stops make
formal-%:
	@echo "formal: $* prove"
	@mkdir -p $(FORMAL_DIR)
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/$* $*.sby prove > $(abspath $(FORMAL_DIR))/$*.log 2>&1 \
	  || { tail -n 20 $(FORMAL_DIR)/$*.log; exit 1; }
	@grep -q '^PASS' $(FORMAL_DIR)/$*/status || { echo "formal: $* did not pass"; exit 1; }
	@grep 'DONE' $(FORMAL_DIR)/$*.log

# Run the deliberately broken variants, each of which must end in FAIL
formal-test:
	@mkdir -p $(FORMAL_DIR)
	@for item in $(FORMAL_FALSE); do \
	  proof=$${item%%:*}; task=$${item##*:}; \
	  echo "formal-test: $$proof $$task, expecting FAIL"; \
	  (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/$$proof-$$task $$proof.sby $$task) \
	    > $(FORMAL_DIR)/$$proof-$$task.log 2>&1; \
	  grep -q '^FAIL' $(FORMAL_DIR)/$$proof-$$task/status \
	    || { echo "formal-test: $$proof $$task did not fail"; exit 1; }; \
	  grep 'DONE' $(FORMAL_DIR)/$$proof-$$task.log; \
	done
