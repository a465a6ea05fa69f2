# Top placement

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_libraries ss
read_db $build_dir/2_2_pdn.odb
read_constraints func
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform_dir/setRC.tcl
set_opt_config {*}$::env(LAYOUT_TOP_OPT_CONFIG)
run_hook place

# Buffer the ports, so that every port meets a buffer before any logic. buffer_ports leaves out an input
# under case analysis, so the scan enable is released for it.
unset_case_analysis [get_ports scan_en]
buffer_ports
read_constraints func

# Place globally with the timing of the functional mode
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the top's own chains by location
source flow/top/scan_stitch.tcl

# Add the spare cells once the chains are stitched. The spare flops stay off the chains, so that a
# fix that takes one into use changes no chain.
source flow/common/spares.tcl

# Hold the port buffers out of the repairs, once the stitch has put its own on the scan outputs
hold_port_buffers {INPUT OUTPUT}
check_port_buffers {INPUT OUTPUT}

# Repair slew, load and fanout, the scan enable included, then setup
estimate_parasitics -placement
repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
repair_timing -setup
size_port_buffers {INPUT OUTPUT}

# Legalize
detailed_placement

# Count the spares and their reach, then check
source flow/common/spare_report.tcl
check_placement
check_port_buffers {INPUT OUTPUT}
save_stage 3_place
