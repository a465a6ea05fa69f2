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
  set_dont_use $::env(LAYOUT_DONT_USE)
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
