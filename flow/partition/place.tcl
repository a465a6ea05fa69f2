# Partition placement

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_libraries ss
read_db $build_dir/2_2_pdn.odb
read_constraints func
set_layers
reserve_eco_room
run_hook place

# Place globally with the timing of the functional mode
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by location
source flow/common/scan_stitch.tcl

# Add the spare cells once the chains are stitched. The spare flops stay off the chains, so that a
# fix that takes one into use changes no chain.
source flow/common/spares.tcl

# Put a buffer on the ports, so that no port meets logic directly. buffer_ports leaves out an input under
# case analysis, so the scan enable is released for it. The buffers are held out of the later repairs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports {*}$::env(PORT_BUFFERS) -buffer_cell BUFx2_ASAP7_75t_R
read_constraints func
set port_directions [port_buffer_directions $::env(PORT_BUFFERS)]
hold_port_buffers $port_directions
check_port_buffers $port_directions

# Repair slew, load and fanout, the scan enable included, then setup
repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
repair_limits_released {read_constraints func}
repair_timing -setup
size_port_buffers $port_directions

# Legalize and join the new cells to the grid
detailed_placement
global_connect

# Count the spares and their reach
source flow/common/spare_report.tcl

# Check and save
check_placement
check_supplies
check_macros
check_constrained
check_port_buffers $port_directions
save_stage 3_place
