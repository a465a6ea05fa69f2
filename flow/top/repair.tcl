# Top timing repair

source flow/top/settings.tcl

# Read the constraints once the tree stands, so that the port budgets count from its mean arrival
open_top_stage 4_1_cts
run_hook repair
estimate_parasitics -placement
report_summary "timing repair, before"

# Repair limits, the scan enable's tree included, then setup
repair_design_with_scan_enable
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
size_port_buffers {INPUT OUTPUT} -setup_margin $::env(SETUP_MARGIN)

# Legalize and join the new cells to the grid
detailed_placement
global_connect
estimate_parasitics -placement
report_summary "timing repair"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check and save
check_placement
check_supplies
save_stage 4_2_repair
