# Partition views for the top

source flow/common/settings.tcl

# Time one corner alone, so that its view takes no delay of another corner
read_views
read_libraries $::env(CORNER)
read_db $build_dir/6_final.odb

# Read the constraints without port drivers, since the top times its own nets into the pins
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints func
set_layers

# Extract the routed wires, and time the view with them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${level}_$::env(CORNER).spef
read_spef $build_dir/${level}_$::env(CORNER).spef
report_wns -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $build_dir/${level}_$::env(CORNER).lib

# Write the abstract and the netlist once, from the slow session
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  write_verilog $build_dir/$level.v
}
