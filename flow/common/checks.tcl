# Layout checks

# Fail on a cell whose supply pin is open
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "checks: [llength $open] supply pins are open, such as [lrange $open 0 4]"
  }
  puts "checks: every supply pin is connected"
}

# Fail on a macro that leaves the core, overlaps another or is turned by 90 degrees
proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "checks: macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "checks: macro $name is turned to [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
      error "checks: macro $name is not placed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "checks: macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "checks: [expr {[llength $boxes] / 2}] macros lie inside the core, apart and upright"
}

# Fail on an endpoint that no constraint reaches
proc check_constrained {} {
  with_output_to_variable found { check_setup -unconstrained_endpoints }
  if {[string trim $found] ne ""} {
    puts $found
    error "checks: unconstrained endpoints"
  }
  puts "checks: every endpoint is constrained"
}

# Return the input and output ports that carry a signal, leaving out the clock sources, the supplies and the
# ports that meet no cell
proc signal_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

# Return the instance that buffers a port: the one cell that the port's net meets, if it is a buffer
proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || ![[lindex $cell 0] is_buffer]} {
    return ""
  }
  return $inst
}

# Return the port directions that buffer_ports buffers under the given flags
proc port_buffer_directions {flags} {
  set directions {}
  if {"-inputs" in $flags || "-outputs" ni $flags} {
    lappend directions INPUT
  }
  if {"-outputs" in $flags || "-inputs" ni $flags} {
    lappend directions OUTPUT
  }
  return $directions
}

# Hold each port buffer that buffer_ports put in out of the later repairs, which would otherwise remove
# one where that gains setup slack and leave the port on logic. Only the ports of the given directions
# are buffered, so only those are held.
proc hold_port_buffers {directions} {
  set held 0
  foreach bterm [signal_ports] {
    if {[$bterm getIoType] ni $directions} {
      continue
    }
    set inst [port_buffer $bterm]
    if {$inst ne ""} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "checks: $held port buffers held out of the repairs"
}

# Fail on a port of the given directions that meets anything but one buffer. Hold repair may put a delay
# buffer on an input port's net, ahead of the held buffer, which still leaves the port on a buffer.
proc check_port_buffers {directions} {
  set bare {}
  set count 0
  foreach bterm [signal_ports] {
    if {[$bterm getIoType] ni $directions} {
      continue
    }
    incr count
    if {[port_buffer $bterm] eq ""} {
      lappend bare [$bterm getName]
    }
  }
  if {[llength $bare]} {
    error "checks: [llength $bare] of $count ports meet no buffer, such as [lrange $bare 0 4]"
  }
  puts "checks: each of $count ports meets a buffer"
}

# Return the held buffers of the ports of the given directions
proc held_port_buffers {directions} {
  set buffers {}
  foreach bterm [signal_ports] {
    if {[$bterm getIoType] ni $directions} {
      continue
    }
    set inst [port_buffer $bterm]
    if {$inst ne "" && [$inst isDoNotTouch]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Size the held port buffers for setup, each setup repair's removal being barred from them. Every other
# cell is held for this pass, which only sizes, so that it changes the port buffers and nothing else.
proc size_port_buffers {directions args} {
  set buffers [held_port_buffers $directions]
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend released $inst
    }
  }
  set masters {}
  foreach inst $buffers {
    lappend masters [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
  repair_timing -setup -sequence size {*}$args
  set resized 0
  foreach inst $buffers master $masters {
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  foreach inst $released {
    $inst setDoNotTouch 0
  }
  puts "checks: $resized of [llength $buffers] port buffers resized for setup"
}
