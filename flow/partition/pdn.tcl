# Partition power grid

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_db $build_dir/2_1_floorplan.odb
source flow/common/pdn.tcl
check_supplies
check_macros
save_stage 2_2_pdn
