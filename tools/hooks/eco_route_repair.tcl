# Repair the ECO on extracted wires as the partitions do, taking a round for any gain, since the new
# cones may reach routing far from their target
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN_ROUTED) \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -design_args $::env(LAYOUT_REPAIR_DESIGN_OPTIONS) -hold_args $::env(LAYOUT_HOLD_OPTIONS) -all_gains
