# Hold slack of each endpoint by the router's own estimates, against the sign-off's

HOLD_LEVELS := vote_tile verifier eggplant_fpd
HOLD_ENDPOINTS_LIMIT := 40
HOLD_ADJUSTMENTS_vote_tile = M2-M6 $(GRT_ADJUSTMENT)
HOLD_ADJUSTMENTS_verifier = M2-M6 $(GRT_ADJUSTMENT)
HOLD_ADJUSTMENTS_eggplant_fpd = $(TOP_GRT_ADJUSTMENTS)

# Sign-off runs whose reports the comparison reads, one folder a level
HOLD_SIGNOFF_vote_tile ?= $(BUILD)/signoff/vote_tile
HOLD_SIGNOFF_verifier ?= $(BUILD)/signoff/verifier
HOLD_SIGNOFF_eggplant_fpd ?= $(BUILD)/signoff/eggplant_fpd

$(BUILD)/eggplant_fpd/hold_endpoints/%: export MACRO_LEFS = $(TOP_BLOCK_LEFS)
$(BUILD)/eggplant_fpd/hold_endpoints/%: export BLOCK_LIBS_SS = $(BUILD)/vote_tile/vote_tile_ss.lib $(BUILD)/verifier/verifier_ss.lib
$(BUILD)/eggplant_fpd/hold_endpoints/%: export BLOCK_LIBS_FF = $(BUILD)/vote_tile/vote_tile_ff.lib $(BUILD)/verifier/verifier_ff.lib

define hold_rules
$(BUILD)/$(1)/hold_endpoints/extracted.tsv: $(BUILD)/$(1)/6_final.odb scripts/timing/hold_endpoints.tcl
	@mkdir -p $$(dir $$@)
	HOLD_ENDPOINTS_OUT=$$(dir $$@) HOLD_ENDPOINTS_LIMIT=$(HOLD_ENDPOINTS_LIMIT) \
	  HOLD_ENDPOINTS_ADJUSTMENTS="$(HOLD_ADJUSTMENTS_$(1))" \
	  $(LAYOUT) scripts/timing/hold_endpoints.tcl > $$(dir $$@)hold_endpoints.log 2>&1 \
	  || { tail -20 $$(dir $$@)hold_endpoints.log; exit 1; }
	@grep "^hold endpoints" $$(dir $$@)hold_endpoints.log
.PHONY: hold-compare-$(1)
hold-compare-$(1): $(BUILD)/$(1)/hold_endpoints/extracted.tsv
	$(PYTHON) scripts/timing/hold_compare.py --level $(1) --router $(BUILD)/$(1)/hold_endpoints \
	  --signoff $(HOLD_SIGNOFF_$(1)) --limit $(HOLD_ENDPOINTS_LIMIT)
endef
$(foreach level,$(HOLD_LEVELS),$(eval $(call hold_rules,$(level))))

.PHONY: hold-compare
hold-compare: $(addprefix hold-compare-,$(HOLD_LEVELS))

# Cells of each routed level by kind: function, hold buffers and spares
COUNT_MACRO_LEFS_vote_tile = $(call macro_lefs,vote_tile)
COUNT_MACRO_LEFS_verifier = $(call macro_lefs,verifier)
COUNT_MACRO_LEFS_eggplant_fpd = $(TOP_BLOCK_LEFS)
.PHONY: cell-counts
cell-counts: $(foreach level,$(HOLD_LEVELS),$(BUILD)/$(level)/6_final.def)
	$(foreach level,$(HOLD_LEVELS),$(PYTHON) scripts/checks/cell_counts.py --level $(level) \
	  --def $(BUILD)/$(level)/6_final.def --lef $(CELL_LEFS) --macro_lef $(COUNT_MACRO_LEFS_$(level)) &&) true

# Hold, setup and clock arrival at the top by each of the router's estimates, against the sign-off's.
# The router's own extraction gets a row of its own, and the sign-off's extraction read in the router's timer
# comes last.
CORRELATION_DIR = $(BUILD)/eggplant_fpd/correlation
CORRELATION_SIGNOFF ?= $(HOLD_SIGNOFF_eggplant_fpd)
CORRELATION_SETUP_SHARE := 0.1
$(CORRELATION_DIR)/%: export MACRO_LEFS = $(TOP_BLOCK_LEFS)
$(CORRELATION_DIR)/%: export BLOCK_LIBS_SS = $(BUILD)/vote_tile/vote_tile_ss.lib $(BUILD)/verifier/verifier_ss.lib
$(CORRELATION_DIR)/%: export BLOCK_LIBS_FF = $(BUILD)/vote_tile/vote_tile_ff.lib $(BUILD)/verifier/verifier_ff.lib

$(CORRELATION_DIR)/correlation.key: $(BUILD)/eggplant_fpd/6_final.odb FORCE
	$(call stage_key,$@,$< $(BUILD)/eggplant_fpd/6_final.spef $(CORRELATION_SIGNOFF)/parasitics/FF.spef \
	  scripts/timing/correlation_endpoints.tcl flow/top/settings.tcl,$(TOP_GRT_ADJUSTMENTS))
$(CORRELATION_DIR)/signoff_spef.tsv: $(CORRELATION_DIR)/correlation.key
	CORRELATION_OUT=$(dir $@) CORRELATION_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" \
	  CORRELATION_SIGNOFF_SPEF=$(CORRELATION_SIGNOFF)/parasitics/FF.spef \
	  $(LAYOUT) scripts/timing/correlation_endpoints.tcl > $(dir $@)correlation_endpoints.log 2>&1 \
	  || { rm -f $@; tail -20 $(dir $@)correlation_endpoints.log; exit 1; }
	@grep "^correlation endpoints" $(dir $@)correlation_endpoints.log

.PHONY: correlation-compare
correlation-compare: $(CORRELATION_DIR)/signoff_spef.tsv
	$(PYTHON) scripts/timing/correlation_compare.py --level eggplant_fpd --router $(CORRELATION_DIR) \
	  --signoff $(CORRELATION_SIGNOFF) --hold_limit $(HOLD_ENDPOINTS_LIMIT) --setup_share $(CORRELATION_SETUP_SHARE)

# The same comparison on a copy of the sign-off run whose func report at SS stops halfway, which it must refuse
CORRELATION_BAD_CASE = $(BUILD)/eggplant_fpd/correlation_bad_case
.PHONY: correlation-compare-bad-case
correlation-compare-bad-case:
	rm -rf $(CORRELATION_BAD_CASE) && mkdir -p $(CORRELATION_BAD_CASE)
	ln -s $(abspath $(HOLD_SIGNOFF_eggplant_fpd)/parasitics) $(CORRELATION_BAD_CASE)/parasitics
	$(foreach mode,func shift,$(foreach corner,SS FF,mkdir -p $(CORRELATION_BAD_CASE)/timing/$(mode)/$(corner) && \
	  cp $(HOLD_SIGNOFF_eggplant_fpd)/timing/$(mode)/$(corner)/sta.tsv $(CORRELATION_BAD_CASE)/timing/$(mode)/$(corner)/ &&)) true
	head -c 3000000 $(HOLD_SIGNOFF_eggplant_fpd)/timing/func/SS/sta.tsv > $(CORRELATION_BAD_CASE)/timing/func/SS/sta.tsv
	$(MAKE) --no-print-directory correlation-compare CORRELATION_SIGNOFF=$(CORRELATION_BAD_CASE) \
	  > $(CORRELATION_BAD_CASE)/compare.log 2>&1; test $$? -ne 0 || { cat $(CORRELATION_BAD_CASE)/compare.log; exit 1; }
	@grep "correlation compare: .*func/SS/sta.tsv does not finish with its end row" $(CORRELATION_BAD_CASE)/compare.log \
	  || { cat $(CORRELATION_BAD_CASE)/compare.log; exit 1; }
