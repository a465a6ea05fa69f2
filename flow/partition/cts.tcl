# Partition clock tree

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_corner_libraries {ss ff}
read_db $build_dir/3_place.odb
read_scenes {func shift} {ss ff}
set_layers
reserve_eco_room
run_hook cts

# Price the tree's wires on M5, where its trunks run, instead of the platform's clock estimate.
# The platform's figure of 51 ohm/um is almost three times M5's and overbuilds the tree.
set_wire_rc -clock -layer M5

# Build the tree, with its skew and slew bounded for the port registers
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(LAYOUT_CTS_OPTIONS)
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_scenes {func shift} {ss ff}
estimate_parasitics -placement
report_summary "clock tree, before repair"

# Repair limits, the scan enable's tree included, then setup, then hold with a margin
repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
repair_limits_released {read_scenes {func shift} {ss ff}}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
size_port_buffers [port_buffer_directions $::env(PORT_BUFFERS)] -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PLACED) {*}$::env(LAYOUT_HOLD_OPTIONS)

# Legalize and join the new cells to the grid
detailed_placement
global_connect
estimate_parasitics -placement
report_summary "clock tree, repaired"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check and save
check_placement
check_supplies
check_macros
save_stage 4_cts
