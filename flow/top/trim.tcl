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
  set moves {}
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
      puts [format "trim: %s ends %.1f ps outside the window of %.1f to %.1f ps at FF" \
        $name [lindex $score 0] $low $high]
      lappend moves $name [expr {$ff < $low ? 1 : -1}]
    }
  }

  # Return a stage more or less for each partition outside its window
  return $moves
}

# Return the whole stages that each partition needs on the routed clock before its flavour trim, as a list of
# partition and count (above 0 adds stages, below 0 takes them off). A partition whose gap at FF with its
# stages as built lies more than half a stage from the middle of its window gets the stages that bring it
# nearest the middle, and keeps two for the trim.
proc alignment_moves {clock step} {
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lassign $::env(TOP_TRIM_WINDOW_[[$inst getMaster] getName]) low high
    set middle [expr {($low + $high) / 2.0}]
    set gap [block_gap $inst [boundary_registers $inst] $clock ff]
    set count [expr {round(($middle - $gap) / $step)}]
    set stages [llength [get_cells -quiet align_${name}_*]]
    if {$stages + $count < 2} {
      set count [expr {2 - $stages}]
    }
    if {$count != 0} {
      puts [format "restage: %-10s gap %+.1f ps at FF, %+d stages to %d" $name $gap $count [expr {$stages + $count}]]
      lappend moves $name $count
    }
  }
  return $moves
}

# Add or take off the stages next to each partition's clock pin, within an incremental global route
proc apply_alignment_moves {moves} {
  set block [ord::get_db_block]
  foreach {name count} $moves {
    set stages [lsort -dictionary [lmap cell [get_cells -quiet align_${name}_*] {get_full_name $cell}]]
    for {set index 0} {$index < $count} {incr index} {
      set stage align_${name}_r[expr {[llength $stages] + $index}]
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $::env(TOP_ALIGN_BUFFER) \
        -buffer_name $stage -net_name $stage
    }
    for {set index 0} {$index < -$count} {incr index} {
      # The stage that drives the clock pin goes, and the net into it takes the pin
      set pin [[$block findInst $name] findITerm clk]
      set driver [[$pin getNet] getFirstOutput]
      set stage [$driver getInst]
      if {![string match align_${name}_* [$stage getName]]} {
        error "restage: $name has no stage left on its clock pin"
      }
      set input [[$stage findITerm A] getNet]
      set output [$pin getNet]
      $pin disconnect
      $pin connect $input
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
    }
  }
}
