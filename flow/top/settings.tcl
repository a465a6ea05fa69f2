# Top session settings

source flow/common/settings.tcl
source flow/common/checks.tcl

# Read the cells and the partitions' timing views of each corner
proc read_top_libraries {corners} {
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach library [concat $::env(${tag}_LIBS) $::env(BLOCK_LIBS_$tag)] {
      read_liberty $library
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)

  # Free the RVT hold buffers, which the rule against weak drives bars. Most hold misses at the top are
  # on paths from a partition's outputs, and one of these pads a path where a chain of buffers would.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}

# Time every mode at every corner, each corner with the partitions' views of that corner.
# Called again once the tree is built, so that the port budgets count from its mean arrival.
proc read_top_scenes {modes corners} {
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  if {[info exists ::scenes_defined]} {
    return
  }
  foreach mode $modes {
    foreach corner $corners {
      set tag [string toupper $corner]
      define_scene ${mode}_$corner -mode $mode -liberty [concat $::env(${tag}_LIBS) $::env(BLOCK_LIBS_$tag)]
    }
  }
  set ::scenes_defined 1
}

# Read a stage's database with both corners and both modes
proc open_top_stage {stage} {
  read_views
  read_top_libraries {ss ff}
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built 1
  read_top_scenes {func shift} {ss ff}
  set_top_layers
  set_opt_config {*}$::env(LAYOUT_TOP_OPT_CONFIG)
}

# Route the top's signals up to M7 and price its wires
proc set_top_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Extract the routed top in OpenROAD as the sign-off does, from the stage's DEF, and read the result
proc extract_top {name} {
  write_def $::build_dir/$name.def
  set ::env(EXTRACT_DEF) $::build_dir/$name.def
  set ::env(EXTRACT_SPEF) $::build_dir/$name.spef
  file delete $::build_dir/$name.spef
  if {[catch {exec {*}$::env(TOP_EXTRACT) -threads $::env(THREADS) flow/top/extract.tcl \
        > $::build_dir/${name}_extract.log 2>@1} failure]} {
    error "extract: $failure, see $::build_dir/${name}_extract.log"
  }
  if {![file exists $::build_dir/$name.spef]} {
    error "extract: no $name.spef written, see $::build_dir/${name}_extract.log"
  }
  read_spef $::build_dir/$name.spef

  # Read the constraints again, so that the port budgets count from the register nearest the mean clock
  # on these wires, as the sign-off picks it
  read_top_scenes {func shift} {ss ff}
}

# Return the worst slack over scenes, setup with max and hold with min
proc worst_slack {delay scenes} {
  set worst {}
  foreach scene $scenes {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 -digits 2 }
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "worst slack: no $delay path in $scenes"
  }
  return $worst
}

# Return the clock tree delay inside a partition at a clock slew, from the max_clock_tree_path arc of its
# view. The arc's table is indexed by the slew at the pin.
proc block_latency {library_file pin slew {arc max_clock_tree_path}} {
  set channel [open $library_file]
  set text [read $channel]
  close $channel
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    error "block latency: no pin $pin in $library_file"
  }
  set at [string first $arc $text $at]
  if {$at < 0 || ![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
    error "block latency: no $arc arc on $pin in $library_file"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {![regexp [format {lu_table_template\(%s\)[^"]*index_1\s*\(\s*"([^"]*)"} $template] $text -> index]} {
    error "block latency: no index of template $template in $library_file"
  }
  set index [split [string map {" " ""} $index] ,]

  # Interpolate along the slew index, holding the ends
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index]} {incr point} {
    set high [lindex $index $point]
    if {$slew <= $high} {
      set low [lindex $index $point-1]
      set share [expr {double($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $point-1] + $share * ([lindex $values $point] - [lindex $values $point-1])}]
    }
  }
  return [lindex $values end]
}

# Write a copy of a partition's view whose clock tree paths are longer by a lead, in ps
proc write_lead_view {library_file lead copy_file} {
  set channel [open $library_file]
  set text [read $channel]
  close $channel
  set copy ""
  set count 0
  while {[regexp -indices {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $text found]} {
    set end [string first "\n      \}" $text [lindex $found 1]]
    if {$end < 0} {
      error "lead view: no end of a clock tree path in $library_file"
    }
    set group [string range $text [lindex $found 0] $end]
    set lengthened ""
    while {[regexp -indices {values\("([^"]*)"\)} $group whole numbers]} {
      set values [lmap value [split [string range $group {*}$numbers] ,] {format %.2f [expr {$value + $lead}]}]
      append lengthened [string range $group 0 [lindex $numbers 0]-1] [join $values ,]
      set group [string range $group [lindex $numbers 1]+1 end]
    }
    append copy [string range $text 0 [lindex $found 0]-1] $lengthened $group
    set text [string range $text $end+1 end]
    incr count
  }
  if {$count != 2} {
    error "lead view: $count clock tree paths in $library_file, not 2"
  }
  set channel [open $copy_file w]
  puts -nonewline $channel "$copy$text"
  close $channel
}

# Return the late rising slew at a pin in one scene
proc clock_slew {pin scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
  if {![regexp {\^ \S+:(\S+)} $text -> slew]} {
    error "clock slew: none at [get_full_name $pin] in $scene"
  }
  return $slew
}

# Return the late arrival of the rising clock at a pin in one scene
proc clock_arrival {clock pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "clock arrival: no rising $clock at [get_full_name $pin] in $scene"
  }
  return $late
}

# Return the top's registers that drive a partition's inputs or take its outputs, scan and clock aside
proc boundary_registers {inst} {
  set registers {}
  foreach pin [get_pins [$inst getName]/*] {
    set port [get_property $pin lib_pin_name]
    if {[string match clk $port] || [string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach cell $cells {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {![dict size $registers]} {
    error "boundary registers: none at [$inst getName]"
  }
  dict values $registers
}

# Return a partition's register clock in one scene: its pin's arrival and its view's inner latency
proc block_clock {inst clock corner} {
  set scene func_$corner
  set master [[$inst getMaster] getName]
  set library [lsearch -inline -glob $::env(BLOCK_LIBS_[string toupper $corner]) "*/${master}_$corner.lib"]
  set pin [get_pins [$inst getName]/clk]
  expr {[clock_arrival $clock $pin $scene] + [block_latency $library clk [clock_slew $pin $scene]]}
}

# Return the clock at a partition's registers less the mean clock at its boundary registers, in one scene
proc block_gap {inst registers clock corner} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival $clock $register func_$corner]}]
  }
  expr {[block_clock $inst $clock $corner] - $total / [llength $registers]}
}

# Print each partition's gap at every corner and return how far the earliest partition stands ahead of its
# boundary registers at FF (0 if none does). With a limit, a partition further ahead is a miss, since the
# outputs' minimum outside delay rests on it; without one (on an estimate that the alignment allows for)
# the gaps are only printed. A partition behind its boundary registers is judged by its earliest input
# change instead (report_block_input_change).
proc report_block_balance {clock corners {limit ""}} {
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set registers [boundary_registers $inst]
    foreach corner $corners {
      set gap [block_gap $inst $registers $clock $corner]
      set pin [get_pins [$inst getName]/clk]
      puts [format "balance: %-2s %-10s against %4d boundary registers, gap %+6.1f ps (pin %.1f ps, registers %.1f ps)" \
        $corner [$inst getName] [llength $registers] $gap [clock_arrival $clock $pin func_$corner] \
        [expr {[block_clock $inst $clock $corner] - $gap}]]
      if {$corner eq "ff"} {
        set worst [expr {max($worst, -$gap)}]
      }
    }
  }
  if {$limit eq ""} {
  } elseif {$worst > $limit} {
    puts [format "balance: MISS, a partition's registers are clocked %.1f ps ahead of their boundary registers at FF, limit %.1f ps" $worst $limit]
  } else {
    puts [format "balance: no partition's registers are clocked more than %.1f ps ahead of their boundary registers at FF, limit %.1f ps" $worst $limit]
  }
  return $worst
}

# Leave hold into and out of the partitions to the repairs on routed wires. Before routing the estimates
# read each partition's clock up to 30 ps from where the routed trim puts it (the global route's estimate
# read the verifier 33.6 ps ahead of its boundary registers and the router's extraction 6.5 ps, run 89),
# so a repair there pads paths that the routed clock passes. The exceptions hold in this session only.
proc leave_partition_hold_to_routing {} {
  set file $::build_dir/partition_hold.sdc
  set channel [open $file w]
  puts $channel "# Hold at the partitions is repaired on routed wires alone (flow/top/settings.tcl)"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    puts $channel "set_false_path -hold -to \[get_pins -filter \"direction == input\" $name/*\]"
    puts $channel "set_false_path -hold -from \[get_pins $name/clk\]"
  }
  close $channel
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $file
  }
}

# Print the worst setup and hold slack of each scene, over all path groups
proc report_scene_slacks {scenes} {
  foreach scene $scenes {
    set worst {}
    foreach delay {max min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 -digits 1 }
      set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
      if {![llength $slacks]} {
        error "scene slacks: no $delay path in $scene"
      }
      lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "slack: %-8s setup %7.1f hold %7.1f ps" $scene {*}$worst]
  }
}

# Repair slew, load and fanout with the scan enable released from its case analysis, then hold it again.
# A net held constant shows the repair no slew, but sign-off still holds its slew to the limit. The margin
# covers the routed wires, since sign-off read 0.45 ns at the enable's loads where the estimate met 0.32 ns.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(TOP_SLEW_MARGIN) {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
  read_top_scenes {func shift} {ss ff}
}
