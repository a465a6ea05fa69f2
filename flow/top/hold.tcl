# Top hold repair

source flow/top/settings.tcl

open_top_stage 4_2_repair
run_hook hold
estimate_parasitics -placement
report_summary "hold repair, before"

# Pad the short paths at the fast corner to the limit, since global route repairs again
leave_partition_hold_to_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PLACED) {*}$::env(LAYOUT_HOLD_OPTIONS)

# Legalize and join the new cells to the grid
detailed_placement
global_connect
estimate_parasitics -placement
report_summary "hold repair"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

# Check and save
check_placement
check_supplies
save_stage 4_3_hold
