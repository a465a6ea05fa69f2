# ECO repair, global and detailed route

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_corner_libraries {ss ff}
set_dont_use $::env(ROUTE_DONT_USE)
read_db $build_dir/5_1_patch.odb
set ::clock_tree_built 1
read_scenes {func shift} {ss ff}
set_layers
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M6 $::env(GRT_ADJUSTMENT)

# Guide every net on the patched layout
global_route -congestion_report_file $build_dir/5_2_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary "eco, global route, before repair"

# Repair the new cells alone on the routed estimates. Every cell of the frozen layout is held, and
# so is every net that kept its wires, since the estimates read the closed frozen paths worse than
# their extracted wires do and the hold repair would pad them.
set block [ord::get_db_block]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set new_cells [dict create]
set list [open $build_dir/5_1_patch_cells.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set new_cells $name 1
}
close $list
set before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $new_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
global_route -start_incremental
repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
repair_limits_released {read_scenes {func shift} {ss ff}}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Aim hold at the routed margin: the frozen paths end there, and a higher aim pads frozen paths that
# the tile's own repair on extracted wires already passed, at the cost of setup on the new cones
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_ROUTED) {*}$::env(LAYOUT_HOLD_OPTIONS)
# Release what this stage held, and leave the spares and their ties held as the tile's flow set them
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco: [llength $held_nets] nets with their frozen wires held through the repair"

# Legalize the new and resized cells: every other cell is locked where it stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && ![dict exists $new_cells $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/5_2_route_congestion.rpt
estimate_parasitics -global_routing
report_summary "eco, global route, repaired"

# Drop the wires of nets whose cells the repair changed, moved or added
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: the repair changed, moved or added $changed cells"

# Route in detail on M2 to M6, keeping the sound wires, then repair on extracted wires as the tile's flow does
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1
run_hook eco_route_repair

# Repair the limits on the routed wires that case analysis hid from the routed repair
repair_routed_limits

# Check and save
check_placement
check_supplies
save_stage 5_2_route
