# Reference register of the input budgets

source flow/common/settings.tcl

# Time the fast corner as its view does: no port drivers, the view's own extraction
read_views
read_libraries ff
read_db $build_dir/6_final.odb
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_spef $build_dir/${level}_ff.spef
read_constraints func

# Find the register that the budgets count from, as the constraints resolve it
set words [at_mean_arrival clk]
if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
  error "reference: the constraints give clk no reference register ($words)"
}
set register [lindex $words 3]
puts "reference: [get_full_name $register]"

# Read the early rising arrival at a pin
proc early_rise {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):} $text -> early]} {
    error "reference: no early rising clk at [get_full_name $pin]"
  }
  return $early
}

# Measure its early latency from the clk port at the slews of the view's clock tree tables.
# The top reads it at its own slew on the pin, since the latency grows about 2 ps over the first 10 ps.
set slews {0 5 10 20 40 80}
set latencies {}
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  set latency [expr {[early_rise $register] - [early_rise [get_ports clk]]}]
  puts [format "reference: early latency %.3f ps at a clock slew of %s ps" $latency $slew]
  lappend latencies [format %.3f $latency]
}

# Write the file that the top's final stage reads
set channel [open $build_dir/${level}_reference.txt w]
puts $channel "# Written by flow/partition/reference.tcl from the routed $level at FF, without port drivers"
puts $channel "register [get_full_name $register]"
puts $channel "slew_ps $slews"
puts $channel "early_latency_ps $latencies"
close $channel
