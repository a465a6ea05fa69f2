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

# Stack macros downward from a top edge, lower-left corners on the M4 track pitch, with an
# optional gap in microns between neighbours
proc stack_column {macros x top orientation {gap 0}} {
  set y [expr {$top + $gap}]
  foreach inst $macros {
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set y [snap_down [expr {$y - $gap - $height}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Move a macro's x by whole sites in direction (1 or -1) until the pins that lie pin_x from its
# corner fall midway between two tracks of the layer above them, at least 3/8 of a pitch from
# each. With a track through the pins or a quarter pitch off, the router put vias into the strip
# between the pins and the register file's obstruction, and the route did not close.
proc between_tracks {x pin_x direction layer} {
  set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set origin [expr {[lindex $tracks 0] / 1000.0}]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]
  for {set step 0} {$step < 16} {incr step} {
    set candidate [expr {$x + $direction * $step * 0.054}]
    set phase [expr {fmod($candidate + $pin_x - $origin + 100 * $pitch, $pitch) / $pitch}]
    if {$phase >= 0.375 && $phase <= 0.625} {
      return $candidate
    }
  }
  error "macros: no place near $x keeps the pins off the $layer tracks"
}
