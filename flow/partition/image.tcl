# Layout picture of one stage

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# Hide the rails so that cells, memories, pins and straps show
set options {}
foreach control {Layers/M1 Layers/M2} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.05 {*}$options [file normalize $::env(BUILD_DIR)/$::env(STAGE).png]
