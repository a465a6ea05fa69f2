# Pin placement helpers

# Return the names of the ports that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Share one edge among groups of ports in order, each in proportion to its pin count
proc share_edge {edge length groups} {
  set total 0
  foreach group $groups {
    incr total [llength [ports_matching $group]]
  }
  set start 0.0
  foreach group $groups {
    set names [ports_matching $group]
    set end [expr {$start + $length * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $start $end]
    set start $end
  }
}
