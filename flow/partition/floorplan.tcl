# Partition floorplan

source flow/common/settings.tcl
source flow/common/macros.tcl
source flow/common/pins.tcl

# Read the synthesized netlist
read_views
read_libraries ss
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints func

# Size the core from the synthesized area
source $build_dir/outline.tcl
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl
set_layers
run_hook floorplan

# Place memories, taps and pins
source flow/partition/${level}_macros.tcl
source flow/common/tapcell.tcl
source flow/partition/${level}_pins.tcl

# Swap in the scan flops
source flow/common/scan_swap.tcl

save_stage 2_1_floorplan
