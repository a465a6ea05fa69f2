# Top views for the chip

source flow/top/settings.tcl

set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/sessions

# Load one corner alone, so that its view takes no delay of another corner. A mode's constraints are
# written at each corner, since the reference register of the port budgets, and with it the credit for
# their shared clock path, is picked at each corner.
set mode ""
set corner $view
regexp {^(func|shift)_(ss|tt|ff)$} $view -> mode corner
read_views
read_top_libraries $corner
read_db $build_dir/6_final.odb

# Read the final stage's extraction before the constraints, so that the budgets' reference pins
# are chosen on the routed wires
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# Write a mode's constraints with every budget and reference pin resolved
if {$mode ne ""} {
  read_constraints $mode
  write_sdc $handoff_dir/${level}_$view.sdc
  puts "views: constraints of mode $mode written at $corner"
  exit
}

# Drop the port drivers from a copy of the constraints. The timing model would count the driving
# cell into every arc from an input, and the chip times its own nets into the pins.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: no set_driving_cell line in $::env(SDC_FILE) to leave out"
}
set view_sdc $handoff_dir/sessions/${level}_${corner}_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: [expr {[llength $lines] - [llength $kept]}] driver lines left out of $view_sdc"

# Time the corner and write its model
set ::env(SIGNOFF_MODE) func
read_sdc $view_sdc
report_wns -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib
puts "views: timing model at $corner written"

# Write the abstract once, from the slow session
if {$corner ne "ss"} {
  exit
}
set lef $handoff_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# Cut the notch out of the abstract's obstructions. The writer blocks each layer over the die's
# bounding box, which would keep the chip's wires out of the PHY's notch, and the kit's technology
# has no OVERLAP layer that could give the L shape.
source $build_dir/geometry.tcl
lassign $notch_box notch_left notch_bottom die_right die_top
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set cut 0
set shaped {}
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;$} $line -> indent right top]
      && abs($right - $die_right) < 0.001 && abs($top - $die_top) < 0.001} {
    lappend shaped "${indent}RECT 0 0 $die_right $notch_bottom ;"
    lappend shaped "${indent}RECT 0 $notch_bottom $notch_left $die_top ;"
    incr cut
  } else {
    lappend shaped $line
  }
}
if {!$cut} {
  error "views: no obstruction over the whole die in $lef to cut the notch from"
}
set channel [open $lef w]
puts -nonewline $channel [join $shaped \n]
close $channel
puts "views: abstract written, the notch cut out of $cut layer obstructions"
