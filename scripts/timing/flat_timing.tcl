# Flat timing across the levels

# One corner and one mode a session, so that no delay of another corner leaks into this one
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(FLAT_THREADS)
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read the top's parasitics, then each partition instance's below its path
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# List the drivers without parasitics, which should be only open outputs and tie cells
puts "flat: begin annotation"
report_parasitic_annotation -report_unannotated
puts "flat: end annotation"

# Read the top's constraints for the mode. Routed views have clock trees, which are then propagated.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The top's constraints see the partitions as blocks, so they carry no derate of the partitions'
# memories. Give them the partitions' own: 10% on access and on their setup and hold checks.
foreach memory {fakeregfile_128x64 fakeram_256x64} {
  set cells [get_lib_cells */$memory]
  if {[llength $cells] == 0} {
    error "flat: no library cell $memory to derate"
  }
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
  set_timing_derate -late -cell_check 1.10 $cells
  set_timing_derate -early -cell_check 1.10 $cells
}

# Report the slack of every path
puts "flat: begin totals"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "flat: end totals"

# Report the worst setup and hold paths of the whole design
foreach delay {max min} {
  puts "flat: begin worst $delay"
  report_checks -path_delay $delay -digits 1
  puts "flat: end worst $delay"
}

# Report the worst paths through a partition's pins
set boundary {}
foreach instance $::env(FLAT_INSTANCES) {
  set boundary [concat $boundary [get_pins $instance/*]]
}
puts "flat: [llength $boundary] partition pins"
foreach delay {max min} {
  puts "flat: begin crossing $delay"
  report_checks -path_delay $delay -through $boundary -group_path_count $::env(FLAT_PATHS) -format summary \
    -digits 1
  puts "flat: end crossing $delay"
  puts "flat: begin crossing path $delay"
  report_checks -path_delay $delay -through $boundary -digits 1 -fields {fanout cap slew}
  puts "flat: end crossing path $delay"
}
