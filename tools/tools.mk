# Team tools

# Synthesis runs the script in tools/, layout runs the flow's own Tcl stages
SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
FLOW_HOOKS := tools/hooks
SYNTH_EFFORT ?= high
export SYNTH_EFFORT

# Run a layout stage, and fail it also where the constraints name an object that does not exist
# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT) $(1) > $(2) 2>&1 || { grep -h "ERROR\|Error" $(2) | head; tail -20 $(2); exit 1; }; \
  ! grep -H "WARNING STA-[0-9]*\] .* not found" $(2) || { echo "$(2): the constraints name objects that do not exist"; exit 1; }
