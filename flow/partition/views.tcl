# Partition views for the top

source flow/common/settings.tcl

# Time one corner alone, so that its view takes no delay of the other corner
read_views
read_libraries $::env(CORNER)
read_db $build_dir/3_place.odb
set ::env(TIMING_VIEW) 1
read_constraints func
set_layers
estimate_parasitics -placement
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $build_dir/${level}_$::env(CORNER).lib

# Write the abstract once, from the slow session
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
