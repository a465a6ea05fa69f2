# Long-net drivers and repeaters

# Return the rows as boxes {x0 y0 x1 y1} in database units
proc row_boxes {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Return the driver and sinks of a net as {object x y kind} in database units, kind pin or port.
# The driver is an output pin or an input port; sinks are cell and partition inputs and output ports.
proc net_points {net} {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list $iterm [$box xCenter] [$box yCenter] pin]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list $bterm [$box xCenter] [$box yCenter] port]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    } else {
      lappend sinks $point
    }
  }
  list $driver $sinks
}

# Return the half perimeter of the box around a list of {object x y}
proc points_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Return the longest stretch, {y0 y1} in database units, over which a north-south run through the
# points finds no row within reach on either side. Top nets cross partitions only north to south,
# so a run east or west always lies in a band or a channel.
proc bare_stretch {points rows reach} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]

  # Merge the rows that reach the strip, along y
  set covered {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    if {$row_x1 > $x0 && $row_x0 < $x1 && $row_y1 > $y0 && $row_y0 < $y1} {
      lappend covered [list $row_y0 $row_y1]
    }
  }
  set best {0 0}
  set bottom $y0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $bottom && $low - $bottom > [lindex $best 1] - [lindex $best 0]} {
      set best [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$y1 - $bottom > [lindex $best 1] - [lindex $best 0]} {
    set best [list $bottom $y1]
  }
  return $best
}

# Return the point of a row nearest to {x y}, or an empty list if none lies within reach
proc nearest_site {x y rows reach} {
  set best {}
  set best_distance $reach
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    set site_x [expr {min(max($x, $row_x0), $row_x1)}]
    set site_y [expr {min(max($y, $row_y0), $row_y1)}]
    set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$distance <= $best_distance} {
      set best [list $site_x $site_y]
      set best_distance $distance
    }
  }
  return $best
}

# Return the timer's pin for a point of a net
proc timer_pin {point} {
  lassign $point object - - kind
  if {$kind eq "port"} {
    set found [get_ports -quiet [$object getName]]
  } else {
    set found [get_pins -quiet "[[$object getInst] getName]/[[$object getMTerm] getName]"]
  }
  if {[llength $found] != 1} {
    error "repeaters: no single pin for [$object getName]"
  }
  return $found
}

# Split the sinks of a net between its driver and repeaters until every part spans less than the
# limit. The farthest sinks go to a repeater at the edge of their group nearest the driver, or
# at 90% of the limit from the driver where the group lies farther. Return the repeaters.
proc split_long_net {net limit rows reach cell depth} {
  set added {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  while {$depth < 8} {
    lassign [net_points $net] driver sinks
    if {[points_span [concat [list $driver] $sinks]] < $limit} {
      break
    }
    lassign $driver - driver_x driver_y

    # Gather the farthest sinks while their group stays within the limit
    set ordered [lsort -real -decreasing -index 0 [lmap sink $sinks {
      list [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}] $sink
    }]]
    set group {}
    foreach entry $ordered {
      set sink [lindex $entry 1]
      if {[llength $group] && [points_span [concat $group [list $sink]]] >= 0.9 * $limit} {
        break
      }
      lappend group $sink
    }
    if {[llength $group] == [llength $sinks] && [llength $sinks] > 1} {
      set group [lrange $group 0 end-1]
    }

    # Stand the repeater at the group's near edge, or short of the limit towards it
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > 0.9 * $limit} {
      set share [expr {0.9 * $limit / $distance}]
      set x [expr {$driver_x + $share * ($x - $driver_x)}]
      set y [expr {$driver_y + $share * ($y - $driver_y)}]
    }
    set site [nearest_site $x $y $rows $reach]
    if {![llength $site]} {
      puts [format "repeaters: no site within reach of (%.1f, %.1f) on %s" [expr {$x / $dbu}] [expr {$y / $dbu}] [$net getName]]
      break
    }
    lassign $site x y

    # Insert the repeater in front of the group, then split its own net
    set loads [lmap sink $group {timer_pin $sink}]
    set repeater [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name long_repeater \
      -net_name long_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set inst [[ord::get_db_block] findInst [get_full_name $repeater]]
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set added [concat $added [split_long_net [$iterm getNet] $limit $rows $reach $cell [expr {$depth + 1}]]]
      }
    }
    incr depth
  }
  return $added
}

# Give the long nets of the top drivers and repeaters. A net whose run over a partition has no row
# within reach for longer than the limit keeps a buffer of at least the strong drive, or gets the
# strong buffer of its driver's flavour; any other net over the limit is cut into parts under it
# by repeaters in the bands and channels.
proc plan_long_nets {limit reach repeater_cell strong_drive strong_buffer} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$limit * $dbu}]
  set reach [expr {$reach * $dbu}]
  set rows [row_boxes]
  set crossing {}
  set long {}

  # Part the long nets by the bare stretch of their run
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [net_points $net] driver sinks
    if {![llength $driver] || ![llength $sinks]} {
      continue
    }
    set points [concat [list $driver] $sinks]
    if {[points_span $points] < $limit} {
      continue
    }
    lassign [bare_stretch $points $rows $reach] bare_y0 bare_y1
    if {$bare_y1 - $bare_y0 >= $limit} {
      lappend crossing [list $net $driver $bare_y0 $bare_y1]
    } else {
      lappend long $net
    }
  }

  # Drive every crossing from a strong buffer
  set strong 0
  set made_strong 0
  foreach entry $crossing {
    lassign $entry net driver bare_y0 bare_y1
    lassign $driver object driver_x driver_y kind
    set gap [expr {min(abs($driver_y - $bare_y0), abs($driver_y - $bare_y1)) / double($dbu)}]
    if {$gap > $reach / $dbu} {
      puts [format "repeaters: %s is driven %.1f um from its crossing" [$net getName] $gap]
    }
    if {$kind eq "port" || [[[$object getInst] getMaster] isBlock]} {
      puts "repeaters: [$net getName] crosses a partition from a port or a partition pin, left as it is"
      continue
    }
    set master [[$object getInst] getMaster]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
      puts "repeaters: [$net getName] crosses a partition from [$master getName], left as it is"
      continue
    }
    incr strong
    if {$drive < $strong_drive} {
      # A port buffer is held against the repairs' removal, not against this choice of its drive
      set inst [$object getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${strong_buffer}_ASAP7_75t_$flavour]
      $inst setDoNotTouch $held
      incr made_strong
    }
  }
  puts [format "repeaters: %d nets cross a partition with %.0f um or more out of reach of a row; %d strong drivers, %d of them made %s" \
    [llength $crossing] [expr {$limit / $dbu}] $strong $made_strong $strong_buffer]

  # Cut the other long nets
  set repeaters {}
  foreach net $long {
    set added [split_long_net $net $limit $rows $reach $repeater_cell 0]
    puts [format "repeaters: %s cut into %d parts" [$net getName] [expr {[llength $added] + 1}]]
    set repeaters [concat $repeaters $added]
  }
  puts [format "repeaters: other nets of %.0f um or more %d, repeaters planned %d" [expr {$limit / $dbu}] [llength $long] [llength $repeaters]]
}

# Print the worst slews of one scene against the limit, and the slack of every scene
proc report_routed_limits {scene scenes} {
  report_check_types -max_slew -scenes $scene -max_count 5 -digits 4
  report_scene_slacks $scenes
}
