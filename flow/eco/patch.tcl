# ECO functional patch and placement

source flow/common/settings.tcl
source flow/common/checks.tcl

read_views
read_corner_libraries {ss ff}
set_dont_use $::env(ROUTE_DONT_USE)
read_db $build_dir/0_frozen.odb
set block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_new {}
set eco_touched [dict create]

# Edits of the generated patch
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_add_cell {name master} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  lappend ::eco_new [odb::dbInst_create $::block $cell $name]
}

proc eco_add_net {name} {
  odb::dbNet_create $::block $name
  dict set ::eco_touched $name 1
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched $net_name 1
}

# Add a tie and its net, left unplaced: the placement below puts it among the pins it holds
proc eco_add_tie {name level} {
  eco_add_cell $name [expr {$level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  eco_add_net ${name}_net
  eco_connect $name [expr {$level ? "H" : "L"}] ${name}_net
}

proc eco_remove_cell {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::eco_touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Take the fillers out, so that the new cells find the free sites
remove_fillers

# Apply the patch
source $build_dir/5_1_patch_edits.tcl
puts "eco: [llength $eco_new] cells added, [dict size $eco_touched] nets touched"

# Place each new cell at the mean of the cells it joins, ignoring clock and scan nets
proc eco_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set unplaced [lmap inst $eco_new {expr {[$inst isPlaced] ? [continue] : $inst}}]
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set points [eco_neighbours $inst]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells join no placed cell"
  }
  set unplaced $left
}

# Legalize the new cells alone: every other cell is locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Keep a site free on each side of a new cell. At their neighbours' middle the new cones gather where
# the peak test is already dense, and without the padding the router found more nets than tracks there.
set_placement_padding -instances [get_cells [lmap inst $eco_new {$inst getName}]] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells [lmap inst $eco_new {$inst getName}]] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Clock each new register from the leaf buffer nearest to where it was legalized. The patch picks a
# leaf by the register's sibling in its scan chain, but the register lands at the middle of its data
# cells, which can lie far from that leaf: tail bit 27 stood 16 um outside its leaf's cluster and its
# clock pin slewed 64 ps at TT, over the limit of 60 ps. A leaf takes no more registers than the
# most that a leaf of the frozen tree drives.
proc eco_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set leaves {}
set leaf_most 0
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*" [$net getName]]} {
    continue
  }
  set driver [eco_leaf_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks [expr {[$net getITermCount] - 1}]
  set leaf_most [expr {max($leaf_most, $sinks)}]
  lappend leaves [list $net $driver]
}
if {![llength $leaves]} {
  error "eco: no leaf of the clock tree found"
}
set moved_clocks 0
foreach inst $eco_new {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    set current [$clock getNet]
    if {$net ne $current && [$net getITermCount] - 1 >= $leaf_most} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set current [$clock getNet]
  if {$best ne $current} {
    if {$current ne "NULL"} {
      dict set eco_touched [$current getName] 1
      $clock disconnect
    }
    $clock connect $best
    dict set eco_touched [$best getName] 1
    incr moved_clocks
  }
}
puts "eco: [llength $leaves] clock leaves of at most $leaf_most registers, $moved_clocks new registers moved to the nearest"

# Drop the wires of every net whose pins changed, and the nets left without pins
set destroyed 0
set emptied 0
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets dropped, $emptied empty nets removed"

# Join the new cells to the grid and save, with the list of new cells for the repair
global_connect
check_supplies
save_stage 5_1_patch
set list [open $build_dir/5_1_patch_cells.txt w]
foreach inst $eco_new {
  puts $list [$inst getName]
}
close $list
