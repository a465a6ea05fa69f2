# Top layout picture of one stage

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# Hide the rails and the upper straps so that cells, partitions and top wires show
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
# Save at 0.1 um a pixel, or coarser for the summary picture
set resolution 0.1
set name $::env(STAGE)
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
  set name $::env(STAGE)_small
}
save_image -resolution $resolution {*}$options [file normalize $::env(BUILD_DIR)/$name.png]
