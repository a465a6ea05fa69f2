# Top supply grid

source flow/common/settings.tcl

read_views
read_db $build_dir/2_1_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and straps over the top's rows, and the M7 to M9 mesh over the whole die.
# The mesh is dense since the partitions draw about 140 mW through it: at 10.8 and 21.6 um
# pitches a trial drop was six times that of this one.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the cuts above M6: the default via arrays there break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -macro -cells {vote_tile verifier} -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
save_stage 2_2_pdn
