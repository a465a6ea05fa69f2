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
