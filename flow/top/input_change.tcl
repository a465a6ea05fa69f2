# Partition input change check

# Return a partition's reference register and its early clock latency in ps at a clock slew, from the file
# that the partition's build writes. The latency is interpolated along the slews, and a slew past the last
# one is an error.
proc reference_latency {file slew} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set found {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {![regexp {^(register|slew_ps|early_latency_ps) (.+)$} $line -> name value] || [dict exists $found $name]} {
      error "reference latency: line not understood in $file: $line"
    }
    dict set found $name $value
  }
  foreach name {register slew_ps early_latency_ps} {
    if {![dict exists $found $name]} {
      error "reference latency: no $name in $file"
    }
  }
  set slews [dict get $found slew_ps]
  set latencies [dict get $found early_latency_ps]
  if {[llength $slews] < 2 || [llength $slews] != [llength $latencies]} {
    error "reference latency: slews and latencies do not pair in $file"
  }
  foreach value [concat $slews $latencies] {
    if {![string is double -strict $value]} {
      error "reference latency: $value is no number in $file"
    }
  }
  for {set point 1} {$point < [llength $slews]} {incr point} {
    set low [lindex $slews $point-1]
    set high [lindex $slews $point]
    if {$slew >= $low && $slew <= $high} {
      set share [expr {double($slew - $low) / ($high - $low)}]
      set latency [expr {[lindex $latencies $point-1] + $share * ([lindex $latencies $point] - [lindex $latencies $point-1])}]
      return [list [dict get $found register] $latency]
    }
  }
  error "reference latency: clock slew $slew ps outside [lindex $slews 0] to [lindex $slews end] ps in $file"
}

# Return the hold path into a pin for one transition at FF as {startpoint arrival credit}, where the credit
# is the clock reconvergence pessimism that the timer removes between the launching register and the pin
proc input_hold_path {pin transition} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes func_ff -${transition}_to $pin -digits 3
  }
  if {![regexp {Startpoint: (\S+)} $text -> start]
      || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> pessimism]} {
    error "input hold path: no complete $transition path into [get_full_name $pin] at FF:\n$text"
  }
  list $start $arrival [expr {-$pessimism}]
}

# Print, for each partition, the earliest change at an input that a register of the top drives, counted as
# the partition's budgets count it: from the early clock at the partition's reference register, with the
# partition pin's late clock less the credit that the timer gives the launching register's clock path.
# Return the partitions whose change comes less than an allowance after their minimum input delay
# (TOP_BLOCK_INPUT_MIN_<master>).
proc report_block_input_change {clock allowance} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    # Find the partition's register clock on the late side
    set file [lsearch -inline -glob $::env(BLOCK_REFERENCES) "*/${master}_reference.txt"]
    if {$file eq ""} {
      error "input change: no reference file of $master in BLOCK_REFERENCES"
    }
    set clock_pin [get_pins $name/clk]
    set slew [clock_slew $clock_pin func_ff]
    lassign [reference_latency $file $slew] register latency
    set pin_late [clock_arrival $clock $clock_pin func_ff]
    puts [format "input change: ff %-10s clk late %.1f ps at a slew of %.1f ps, reference %s %.1f ps inside" \
      $name $pin_late $slew $register $latency]

    # Measure each register-driven input on both transitions
    set earliest {}
    set count 0
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] ne "input" || $port eq "clk" || [string match scan_* $port]} {
        continue
      }
      set driven 0
      foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
        if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
          set driven 1
        }
      }
      if {!$driven} {
        continue
      }
      incr count
      foreach transition {rise fall} {
        lassign [input_hold_path $pin $transition] start arrival credit
        set change [expr {$arrival - ($pin_late - $credit) - $latency}]
        if {$earliest eq "" || $change < [lindex $earliest 0]} {
          set earliest [list $change $port $start $credit]
        }
      }
    }
    if {$earliest eq ""} {
      error "input change: no register-driven input at $name"
    }
    set least [expr {$::env(TOP_BLOCK_INPUT_MIN_$master) + $allowance}]
    lassign $earliest change port start credit
    puts [format "input change: ff %-10s earliest %+6.1f ps after its reference clock, at %s from %s, credit %.1f ps, %d inputs, least %.1f ps" \
      $name $change $port $start $credit $count $least]
    if {$change < $least} {
      lappend misses $name
    }
  }
  return $misses
}

# Return the register-driven partition inputs whose earliest change at FF, counted as in
# report_block_input_change, comes less than an allowance after the partition's minimum input delay, as
# {pin change least} lists
proc early_block_inputs {clock allowance} {
  set early {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set file [lsearch -inline -glob $::env(BLOCK_REFERENCES) "*/${master}_reference.txt"]
    if {$file eq ""} {
      error "input change: no reference file of $master in BLOCK_REFERENCES"
    }
    set clock_pin [get_pins $name/clk]
    lassign [reference_latency $file [clock_slew $clock_pin func_ff]] register latency
    set pin_late [clock_arrival $clock $clock_pin func_ff]
    set least [expr {$::env(TOP_BLOCK_INPUT_MIN_$master) + $allowance}]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] ne "input" || $port eq "clk" || [string match scan_* $port]} {
        continue
      }
      set driven 0
      foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
        if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
          set driven 1
        }
      }
      if {!$driven} {
        continue
      }
      set change {}
      foreach transition {rise fall} {
        lassign [input_hold_path $pin $transition] start arrival credit
        set value [expr {$arrival - ($pin_late - $credit) - $latency}]
        if {$change eq "" || $value < $change} {
          set change $value
        }
      }
      if {$change < $least} {
        lappend early [list [get_full_name $pin] $change $least]
      }
    }
  }
  return $early
}
