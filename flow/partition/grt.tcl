# Partition global route

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_corner_libraries {ss ff}
read_db $build_dir/4_cts.odb

# From global route on, the repairs take no x4 scan flop, and those that placement made become x3.
# The tree is built by now, so the swap leaves it as it stands; the x3 is narrower, so every cell stays legal.
set_dont_use $::env(ROUTE_DONT_USE)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFHx4_(ASAP7_75t_\w+)$} $master -> flavor]} {
    $inst swapMaster [[ord::get_db] findMaster SDFHx3_$flavor]
    incr swapped
  }
}
puts "flops: $swapped SDFHx4 made SDFHx3 ahead of global route"
set ::clock_tree_built 1
read_scenes {func shift} {ss ff}
set_layers
reserve_eco_room
set_wire_rc -clock -layer M5

# Keep a share of each layer's tracks for the detailed router's vias and pin access
set_global_routing_layer_adjustment M2-M6 $::env(GRT_ADJUSTMENT)
run_hook grt

# Route on M2 to M6 and stop on any overflow
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary "global route, before repair"

# Repair on the routed estimates, then route the changed nets again
global_route -start_incremental
repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
repair_limits_released {read_scenes {func shift} {ss ff}}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
size_port_buffers [port_buffer_directions $::env(PORT_BUFFERS)] -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_GRT) {*}$::env(LAYOUT_HOLD_OPTIONS)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_summary "global route, repaired"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check and save
check_placement
check_supplies
write_guides $build_dir/5_1_grt.guide
save_stage 5_1_grt
