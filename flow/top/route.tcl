# Top detailed route

source flow/top/settings.tcl

open_top_stage 5_1_grt
run_hook route

# Plan the long nets' drivers and repeaters. A run over a partition can take no repeater, and
# sign-off's extraction reads its far pin slower than the router's own, so such a net keeps the
# strongest buffer; every other long net is cut by repeaters in the bands and channels.
source flow/top/repeaters.tcl
global_route -start_incremental
plan_long_nets $::env(TOP_LONG_NET_SPAN) $::env(TOP_REPEATER_REACH) $::env(TOP_REPEATER_CELL) \
  $::env(TOP_STRONG_DRIVE) $::env(TOP_STRONG_BUFFER)
detailed_placement
global_route -end_incremental

# Route in detail on M2 to M7, M1 only to reach the cells' pins
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
run_hook route_repair

# Check and save
check_supplies
save_stage 5_2_route

# Report slews and slack on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
report_routed_limits func_ss {func_ss func_ff shift_ss shift_ff}
