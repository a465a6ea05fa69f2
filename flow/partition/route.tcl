# Partition detailed route

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_corner_libraries {ss ff}
set_dont_use $::env(ROUTE_DONT_USE)
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_scenes {func shift} {ss ff}
set_layers
reserve_eco_room
set_wire_rc -clock -layer M5
run_hook route

# Route in detail on M2 to M6, M1 only to reach the cells' pins
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1
run_hook route_repair

# Repair the limits on the routed wires that case analysis hid from the routed repair
repair_routed_limits

# Check and save
check_supplies
save_stage 5_2_route
