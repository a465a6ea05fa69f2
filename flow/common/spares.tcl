# Spare cells

# Groups of spare cells, each named spare_GROUP_N with its ties spare_GROUP_tiehi and spare_GROUP_tielo
# on the nets spare_GROUP_high and spare_GROUP_low.
# SPARE_UNITS places one group at each listed unit, as {group pattern}, and the rest of SPARE_GROUPS
# are spread over the core's free points so that the farthest point lies as near a group as they can.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_step $spare_dbu

# Return the core's free points, one every micron along the rows and across them, outside every
# block and memory
proc spare_points {} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]
  }
  set points {}
  set last_y ""
  foreach y [lsort -integer [dict keys $spans]] {
    if {$last_y ne "" && $y - $last_y < $::spare_step} {
      continue
    }
    set last_y $y
    foreach {x_min x_max} [dict get $spans $y] {
      for {set x $x_min} {$x <= $x_max} {incr x $::spare_step} {
        set free 1
        foreach area $blocks {
          lassign $area x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend points $x $y
        }
      }
    }
  }
  return $points
}

# Return the distance between two points in database units: along the axes, as a route runs, where
# SPARE_METRIC is axes, else in a straight line
proc spare_distance {x1 y1 x2 y2} {
  if {[info exists ::env(SPARE_METRIC)] && $::env(SPARE_METRIC) eq "axes"} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  expr {hypot($x1 - $x2, $y1 - $y2)}
}

# Return each point's distance to the nearest of the centres, as a list in database units
proc spare_distances {points centres} {
  set distances {}
  foreach {x y} $points {
    set nearest inf
    foreach {cx cy} $centres {
      set distance [spare_distance $x $y $cx $cy]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  return $distances
}

# Return, for each centre by its index, the points nearest to it as a flat list
proc spare_serving {points centres} {
  set serving [dict create]
  foreach {x y} $points {
    set nearest inf
    set index 0
    set found 0
    foreach {cx cy} $centres {
      set distance [spare_distance $x $y $cx $cy]
      if {$distance < $nearest} {
        set nearest $distance
        set found $index
      }
      incr index
    }
    dict lappend serving $found $x $y
  }
  return $serving
}

# Return the place whose farthest point of a set lies nearest: the middle of their bounding box, in
# coordinates turned by 45 degrees where distance runs along the axes
proc spare_middle {points} {
  set axes [expr {[info exists ::env(SPARE_METRIC)] && $::env(SPARE_METRIC) eq "axes"}]
  set us {}
  set vs {}
  foreach {x y} $points {
    if {$axes} {
      lappend us [expr {$x + $y}]
      lappend vs [expr {$x - $y}]
    } else {
      lappend us $x
      lappend vs $y
    }
  }
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  if {$axes} {
    return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
  }
  return [list $u $v]
}

# Create one group around a centre: its cells in rows a few microns wide, every input on the
# group's two ties, the clock pins on the level's clock and the outputs open
proc add_spare_group {group cx cy} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [expr {6 * $::spare_dbu}]

  set high [odb::dbNet_create $block spare_${group}_high]
  set low [odb::dbNet_create $block spare_${group}_low]
  lassign $::env(SPARE_TIES) tie_high tie_low
  set masters [concat $::env(SPARE_GROUP) [list $tie_high $tie_low]]
  set insts {}
  set n 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    if {$master_name eq $tie_high} {
      set name spare_${group}_tiehi
    } elseif {$master_name eq $tie_low} {
      set name spare_${group}_tielo
    } else {
      set name spare_${group}_$n
      incr n
    }
    lappend insts [odb::dbInst_create $block $master $name]
  }

  # Stack the cells in rows around the centre, for the legalizer to settle
  set x0 [expr {$cx - $width / 2}]
  set x $x0
  set y [expr {$cy - $row_height}]
  foreach inst $insts {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $x0 + $width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
  }

  # Tie NAND and OAI inputs high and the rest low, which shares the load between the two ties
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$master_name eq $tie_high} {
          $iterm connect $high
        } elseif {$master_name eq $tie_low} {
          $iterm connect $low
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect $::spare_clock
      } elseif {[$iterm isInputSignal]} {
        if {[regexp {^(NAND|OAI)} $master_name]} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
  }

  # Keep every spare but the flops from the repairs. The tree builder must move a flop's clock pin
  # onto its leaf buffer, which it refuses on a dont_touch instance (ODB-0370).
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  return [llength $insts]
}

# Return the free point nearest to a place
proc spare_nearest_point {points x y} {
  set nearest inf
  foreach {px py} $points {
    set distance [spare_distance $px $py $x $y]
    if {$distance < $nearest} {
      set nearest $distance
      set found [list $px $py]
    }
  }
  return $found
}

# Find the clock that the spare flops and clock gates take
set spare_port [$spare_block findBTerm $::env(SPARE_CLOCK)]
if {$spare_port eq "NULL" || [$spare_port getNet] eq "NULL"} {
  error "spares: no clock port $::env(SPARE_CLOCK)"
}
set spare_clock [$spare_port getNet]
set spare_free [spare_points]

# Put a group at each listed unit, on the free point nearest the median of its cells. The median
# stays in the unit's main cluster where a mean could fall inside a partition at the top.
set spare_groups {}
set spare_centres {}
foreach unit $::env(SPARE_UNITS) {
  lassign $unit group pattern
  set xs {}
  set ys {}
  foreach inst [$spare_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "spares: no instance matches $pattern"
  }
  set middle [expr {[llength $xs] / 2}]
  set centre [spare_nearest_point $spare_free [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  lappend spare_groups $group
  lappend spare_centres {*}$centre
  puts [format "spares: group %s at (%.1f, %.1f) um, by %d cells of %s" $group \
    [expr {double([lindex $centre 0]) / $spare_dbu}] [expr {double([lindex $centre 1]) / $spare_dbu}] [llength $xs] $pattern]
}

# Spread the other groups, each on the free point farthest from every group so far
set spare_nearest [spare_distances $spare_free $spare_centres]
for {set index 0} {[llength $spare_groups] < $::env(SPARE_GROUPS)} {incr index} {
  set pick [lsearch -exact -real $spare_nearest [tcl::mathfunc::max {*}$spare_nearest]]
  set cx [lindex $spare_free [expr {2 * $pick}]]
  set cy [lindex $spare_free [expr {2 * $pick + 1}]]
  lappend spare_groups grid$index
  lappend spare_centres $cx $cy
  set updated {}
  foreach {x y} $spare_free distance $spare_nearest {
    lappend updated [expr {min($distance, [spare_distance $x $y $cx $cy])}]
  }
  set spare_nearest $updated
}
set spare_reach [tcl::mathfunc::max {*}$spare_nearest]

# Move each spread group to the middle of the points that it serves, for as long as that shortens the
# reach. Picking the farthest point first leaves groups on the core's edge, where half the points
# that they could serve lie outside it.
set spare_fixed [expr {2 * [llength $::env(SPARE_UNITS)]}]
for {set round 1} {$round <= 10} {incr round} {
  set serving [spare_serving $spare_free $spare_centres]
  set moved [lrange $spare_centres 0 [expr {$spare_fixed - 1}]]
  for {set group [expr {$spare_fixed / 2}]} {$group < [llength $spare_centres] / 2} {incr group} {
    if {![dict exists $serving $group]} {
      lappend moved {*}[lrange $spare_centres [expr {2 * $group}] [expr {2 * $group + 1}]]
      continue
    }
    lassign [spare_middle [dict get $serving $group]] mx my
    lappend moved {*}[spare_nearest_point $spare_free $mx $my]
  }
  set nearest [spare_distances $spare_free $moved]
  set reach [tcl::mathfunc::max {*}$nearest]
  if {$reach >= $spare_reach} {
    break
  }
  puts [format "spares: round %d moves the spread groups, reach %.1f um" $round [expr {$reach / $spare_dbu}]]
  set spare_centres $moved
  set spare_nearest $nearest
  set spare_reach $reach
}

# Create the groups
set spare_cells 0
foreach group $spare_groups {cx cy} $spare_centres {
  incr spare_cells [add_spare_group $group $cx $cy]
  puts [format "spares: group %s at (%.1f, %.1f) um" $group [expr {double($cx) / $spare_dbu}] [expr {double($cy) / $spare_dbu}]]
}
global_connect
puts [format "spares: %d cells in %d groups created, farthest core point %.1f um from a group before legalizing" \
  $spare_cells [llength $spare_groups] [expr {$spare_reach / $spare_dbu}]]
