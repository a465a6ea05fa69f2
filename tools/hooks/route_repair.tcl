# Repair setup, hold and limits on extracted wires, routing again after each round
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN_ROUTED) \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -design_args $::env(LAYOUT_REPAIR_DESIGN_OPTIONS) -hold_args $::env(LAYOUT_HOLD_OPTIONS)
