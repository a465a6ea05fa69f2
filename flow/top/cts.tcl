# Top clock tree

source flow/top/settings.tcl

read_views
read_top_libraries {ss ff}
read_db $build_dir/3_place.odb
read_top_scenes {func shift} {ss ff}
set_top_layers
run_hook cts

# Print the partitions' own clock latency, which the tree builder takes from the same views
foreach corner {ss ff} {
  foreach library $::env(BLOCK_LIBS_[string toupper $corner]) {
    puts [format "latency: %s inside %.1f ps at a clock slew of 20 ps" [file tail $library] [block_latency $library clk 20]]
  }
}

# Build both trees from LVT buffers, the partitions' clock pins balanced by their inner latency
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(LAYOUT_CTS_OPTIONS)

# Legalize and join the new cells to the grid
detailed_placement
global_connect

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_top_scenes {func shift} {ss ff}
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1
report_block_balance clk {ss ff} $::env(CTS_BLOCK_BALANCE)
report_summary "clock tree"

# Check and save
check_placement
check_supplies
check_macros
save_stage 4_1_cts
