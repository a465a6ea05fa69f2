# Routed wire extraction

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each via layer the kit's resistance, which the technology LEF leaves out
foreach {layer ohms} $::env(EXTRACT_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
