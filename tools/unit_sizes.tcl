# Cell counts of each unit

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module, optimized across its borders, so that each cell is counted in the unit it serves
set_keep_hierarchy -all -across

# Read the sources as the level's synthesis does
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and count by module
synthesize -effort $::env(SYNTH_EFFORT)
report_cell_usage > $out/unit_cells.txt
report_results > $out/unit_results.txt
