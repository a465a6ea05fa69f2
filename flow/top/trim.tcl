# Alignment trim on the routed wires

# Return a cell's twin of another threshold flavour, which has the same footprint and pins
proc flavour_twin {cell flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem]} {
    error "trim: $cell has no threshold flavour"
  }
  return $stem$flavour
}

# Give each partition's alignment stages the threshold flavours that put its gap at FF within its window
# (TOP_TRIM_WINDOW_<master>) and its gap at SS nearest zero. The flavours share a footprint and pins, so
# the routed wires stand.
proc trim_alignment {clock flavours} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists ::env(TOP_TRIM_WINDOW_$master)] || [llength $::env(TOP_TRIM_WINDOW_$master)] != 2} {
      error "trim: no window for the partition $master (TOP_TRIM_WINDOW_$master)"
    }
    lassign $::env(TOP_TRIM_WINDOW_$master) low high
    set stages [lsort -dictionary [lmap cell [get_cells -quiet align_${name}_*] {get_full_name $cell}]]
    if {![llength $stages]} {
      error "trim: $name has no alignment stage"
    }

    # The boundary registers' mean clock does not move with the partition's own stages
    set registers [boundary_registers $inst]
    set means {}
    foreach corner {ss ff} {
      set total 0.0
      foreach register $registers {
        set total [expr {$total + [clock_arrival $clock $register func_$corner]}]
      }
      dict set means $corner [expr {$total / [llength $registers]}]
    }
    set original [lmap stage $stages {get_property [get_cells $stage] ref_name}]
    set start_ff [expr {[block_clock $inst $clock ff] - [dict get $means ff]}]
    set start_ss [expr {[block_clock $inst $clock ss] - [dict get $means ss]}]

    # Try every choice of flavours, counting through them like digits
    set count [llength $flavours]
    set choice [lrepeat [llength $stages] 0]
    set best {}
    while 1 {
      foreach stage $stages cell $original index $choice {
        replace_cell $stage [flavour_twin $cell [lindex $flavours $index]]
      }
      set ff [expr {[block_clock $inst $clock ff] - [dict get $means ff]}]
      set ss [expr {[block_clock $inst $clock ss] - [dict get $means ss]}]
      set outside [expr {max(0.0, $low - $ff, $ff - $high)}]
      set score [list $outside [expr {abs($ss)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
          || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score $choice $ff $ss]
      }
      set position 0
      while {$position < [llength $choice] && [lindex $choice $position] == $count - 1} {
        lset choice $position 0
        incr position
      }
      if {$position == [llength $choice]} {
        break
      }
      lset choice $position [expr {[lindex $choice $position] + 1}]
    }

    # Keep the best choice
    lassign $best score choice ff ss
    set cells {}
    foreach stage $stages cell $original index $choice {
      set twin [flavour_twin $cell [lindex $flavours $index]]
      replace_cell $stage $twin
      lappend cells $twin
    }
    puts [format "trim: %-10s from FF %+.1f SS %+.1f ps to FF %+.1f SS %+.1f ps, stages %s" \
      $name $start_ff $start_ss $ff $ss [join $cells {, }]]
    if {[lindex $score 0] > 0} {
      lappend misses [format "%s ends %.1f ps outside the window of %.1f to %.1f ps at FF" \
        $name [lindex $score 0] $low $high]
    }
  }

  # Report every partition before stopping on those outside their windows
  if {[info exists misses]} {
    error "trim: [join $misses {; }]; move their targets"
  }
}
