# Top fill

source flow/top/settings.tcl

read_views
read_db $build_dir/5_2_route.odb
run_hook fill

# Fill every gap in the rows and join the fillers to the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies
save_stage 5_3_fill
