# Session settings

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the libraries of one corner
proc read_libraries {corner} {
  set libraries $::env([string toupper $corner]_LIBS)
  foreach library [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  set_level_dont_use
}

# Leave out the cells that no level uses, and those that this level leaves out of its own
proc set_level_dont_use {} {
  set_dont_use $::env(LAYOUT_DONT_USE)
  if {[info exists ::env(LEVEL_DONT_USE)] && $::env(LEVEL_DONT_USE) ne ""} {
    set_dont_use $::env(LEVEL_DONT_USE)
  }
}

# Read the technology, cells and memories
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read the constraints of one mode
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
}

# Repair slew, load and fanout with the scan enable released from its case analysis, then read the
# constraints again to hold it. A net held constant shows the repairs an ideal slew, while sign-off holds
# it to the limit: one routed scan enable net of the verifier read 441 ps at SS against 320 ps.
proc repair_limits_released {reread} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
  uplevel #0 $reread
}

# Check slew, load and fanout on extracted wires with the scan enable released, and where any is broken,
# repair it, route the changed nets again and check once more
proc repair_routed_limits {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  if {[string match "*VIOLATED*" $limits]} {
    puts "limits: broken on routed wires with the scan enable released, repairing"
    global_route -start_incremental
    repair_limits_released {read_scenes {func shift} {ss ff}}
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
      -verbose 1
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[string match "*VIOLATED*" $limits]} {
      puts $limits
      error "limits: still broken after the repair"
    }
  }
  read_scenes {func shift} {ss ff}
}

# Read the cell libraries of several corners, and the memories' typical views once
proc read_corner_libraries {corners} {
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIBS) {
      read_liberty $library
    }
  }
  foreach library $::env(MACRO_LIBS) {
    read_liberty $library
  }
  set_level_dont_use
}

# Read each mode's constraints and time every mode at every corner, as scenes named MODE_CORNER.
# Called again once the tree is built, so that the port budgets count from its mean arrival.
proc read_scenes {modes corners} {
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  if {[info exists ::scenes_defined]} {
    return
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
    }
  }
  set ::scenes_defined 1
}

# Run a hook of the team's tools, if there is one for this point of the flow
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# Save a stage's database with a DEF for pictures and sign-off
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Set the partition's layers and wire values
proc set_layers {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  source $::platform_dir/setRC.tcl
}

# Keep free sites beside the registers of the logic that a planned change will grow, given in
# ECO_ROOM as {PATTERN SITES}, so that the change finds room beside the logic it joins
proc reserve_eco_room {} {
  if {![info exists ::env(ECO_ROOM)] || [llength $::env(ECO_ROOM)] != 2} {
    return
  }
  lassign $::env(ECO_ROOM) pattern sites
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "eco room: no instance matches $pattern"
  }
  set_placement_padding -instances [get_cells $found] -left $sites -right $sites
  puts "eco room: $sites free sites kept on each side of [llength $found] cells matching $pattern"
}

# Print the worst setup and hold slack and their totals over every scene
proc report_summary {stage} {
  puts "summary: $stage"
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
