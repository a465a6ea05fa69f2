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
save_image -resolution 0.1 {*}$options [file normalize $::env(BUILD_DIR)/$::env(STAGE).png]
