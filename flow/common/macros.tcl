# Macro placement helpers

# Return the instances of the level's memories, sorted by name
proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Round a coordinate in microns down to a pitch
proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Stack macros downward from a top edge, lower-left corners on the M4 track pitch
proc stack_column {macros x top orientation} {
  set y $top
  foreach inst $macros {
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set y [snap_down [expr {$y - $height}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}
