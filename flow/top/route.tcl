# Top detailed route

source flow/top/settings.tcl

open_top_stage 5_1_grt
run_hook route

# Route in detail on M2 to M7, M1 only to reach the cells' pins
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
run_hook route_repair

# Check and save
check_supplies
save_stage 5_2_route
