# Top global route

source flow/top/settings.tcl

open_top_stage 4_3_hold

# Keep a share of each layer's tracks for the detailed router's vias and pin access
foreach {layer share} $::env(TOP_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
run_hook grt

# Route on M2 to M7 and stop on any overflow
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary "global route, before repair"

# Repair on the routed estimates
repair_design_with_scan_enable
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
size_port_buffers {INPUT OUTPUT} -setup_margin $::env(SETUP_MARGIN)
leave_partition_hold_to_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_GRT) {*}$::env(LAYOUT_HOLD_OPTIONS)
detailed_placement
global_connect

# Route every net again, since an incremental pass after the repair left a few gcell edges over
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary "global route, repaired"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check and save
check_placement
check_supplies
write_guides $build_dir/5_1_grt.guide
save_stage 5_1_grt
