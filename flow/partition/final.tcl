# Partition fill and final database

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_corner_libraries {ss ff}
read_db $build_dir/5_2_route.odb
set_layers
run_hook final

# Fill every gap in the rows and join the fillers to the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies
check_macros

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build_dir/6_final.v

# Extract and time every mode at both corners
set ::clock_tree_built 1
read_scenes {func shift} {ss ff}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_summary "final, extracted"
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "scene: $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constrained
check_port_buffers [port_buffer_directions $::env(PORT_BUFFERS)]
