# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first since they set the units
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# Keep every register of the text, in its own polarity, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and report
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/1_synth.v
report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_checks -path_count 5 > $out/1_synth_paths.txt
report_estimate -path_count 4 > $out/1_synth_estimate.txt
