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

# Repair the limits on the routed wires that case analysis hid from the routed repair, and route the
# changed nets again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string match "*VIOLATED*" $limits]} {
  puts "limits: broken on routed wires with the scan enable released, repairing"
  global_route -start_incremental
  repair_limits_released {read_scenes {func shift} {ss ff}}
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  if {[string match "*VIOLATED*" $limits]} {
    puts $limits
    error "limits: still broken after the repair"
  }
}
read_scenes {func shift} {ss ff}

# Check and save
check_supplies
save_stage 5_2_route
