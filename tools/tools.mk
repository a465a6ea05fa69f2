# Team tools

# Synthesis runs the script in tools/, layout runs the flow's own Tcl stages
SYNTHESIZE := gatesyn tools/synth.tcl
UNIT_SIZES := gatesyn tools/unit_sizes.tcl
LAYOUT := laypnr -exit
FLOW_HOOKS := tools/hooks
SYNTH_EFFORT ?= high
export SYNTH_EFFORT

# Run a layout stage, and fail it also where the constraints name an object that does not exist
# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT) $(1) > $(2) 2>&1 || { grep -h "ERROR\|Error" $(2) | head; tail -20 $(2); exit 1; }; \
  ! grep -H "WARNING STA-[0-9]*\] .* not found" $(2) || { echo "$(2): the constraints name objects that do not exist"; exit 1; }

# Options of the router's own, passed to the flow's OpenROAD commands
# Skew and slew bound the tree in the tree builder itself; without a bound it spends skew on timing.
LAYOUT_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
# The top's tree is built without reading the data paths. Skew on purpose moved the partitions' clock
# pins from 35 ps ahead of their boundary registers to 33 ps behind them between two builds, and the
# top's own alignment stages can only add delay.
LAYOUT_TOP_CTS_OPTIONS = $(LAYOUT_CTS_OPTIONS) -no_timing
# The tile's tree is built without reading the data paths too. Read by them, it cut its 7,403 registers
# into 180 clusters of about 46, where the clusters fill to about 52 without them: 199 clock buffers
# against 175, and 0.1 mW of the clock's internal power (runs 119 and 127). The tile's paths meet with
# margin, and its port registers' skew stays under -max_skew.
LAYOUT_CTS_OPTIONS_vote_tile = $(LAYOUT_CTS_OPTIONS) -no_timing
LAYOUT_CTS_OPTIONS_verifier = $(LAYOUT_CTS_OPTIONS)
# Buffer the scan enable too, which case analysis holds constant in both modes
LAYOUT_REPAIR_DESIGN_OPTIONS := -case_ports
# Pad only the ends under the hold margin. By default the repair also keeps slack in hand at ends that meet
# the margin narrowly: at the top's global route it put 1,768 buffers on 26 ends under the margin.
LAYOUT_HOLD_OPTIONS := -hold_missed_only
# Keep every port buffer of the top through its repairs. The placement's setup repair rebuilt the buffer
# of cand_ready into the result queue's logic, and the sign-off's electrical check refuses a port that
# meets logic directly.
LAYOUT_TOP_OPT_CONFIG := -keep_port_buffers 1
export LAYOUT_CTS_OPTIONS LAYOUT_TOP_CTS_OPTIONS LAYOUT_REPAIR_DESIGN_OPTIONS LAYOUT_HOLD_OPTIONS LAYOUT_TOP_OPT_CONFIG
