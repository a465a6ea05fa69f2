# Top clock tree alignment

source flow/top/settings.tcl

open_top_stage 4_0_tree
run_hook cts
estimate_parasitics -placement
report_block_balance clk {ss ff}

# Align each partition's registers with their boundary registers at FF, where hold binds across the
# boundary, by delay stages ahead of its clock pin. The tree stage leaves every partition early by its lead.
# Each partition has a target on this estimate that allows for what its routed clock wires close
# (TOP_BLOCK_TARGET_<master>). Whole stages come first; then the last two stages take the buffer, from
# a list of low-threshold buffers whose delays differ by about 1 ps, that brings the gap nearest the target.
set step $::env(TOP_ALIGN_STEP)
set window $::env(TOP_ALIGN_WINDOW)
set trim_cells $::env(TOP_ALIGN_TRIM_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists ::env(TOP_BLOCK_TARGET_$master)]} {
    error "align: no target for the partition $master (TOP_BLOCK_TARGET_$master)"
  }
  set target $::env(TOP_BLOCK_TARGET_$master)
  set registers [boundary_registers $inst]
  set gap [block_gap $inst $registers clk ff]
  set start $gap
  if {$gap - $target > $window} {
    error [format "align: %s is %.1f ps late, more than the tree's lead allows for" $name [expr {$gap - $target}]]
  }

  # Stop on a tree that leaves a partition early by less than two stages. The stages only add delay, one
  # whole stage or none leaves the trim too little reach to end within the window, and the routed trim
  # needs stages to work on. A stage as built can fall short of the nominal step, so a start of less than
  # two steps could take a single stage.
  if {$target - $gap < 2 * $step} {
    error [format "align: %s stands %.1f ps before its target, less than %.1f ps; lengthen the tree's lead" \
      $name [expr {$target - $gap}] [expr {2 * $step}]]
  }

  # Whole stages until the gap is within half a stage of the target
  set stages {}
  while {$target - $gap > $step / 2.0} {
    if {[llength $stages] == $::env(TOP_ALIGN_STAGES)} {
      error [format "align: %s still %.1f ps early after %d stages" $name [expr {$target - $gap}] [llength $stages]]
    }
    set stage align_${name}_[llength $stages]
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $::env(TOP_ALIGN_BUFFER) \
      -buffer_name $stage -net_name $stage
    lappend stages [get_full_name [get_cells ${stage}*]]
    estimate_parasitics -placement
    set gap [block_gap $inst $registers clk ff]
  }

  # Trim: the last stage, the one before it, then the last again, each with the cell nearest the target
  set trimmed [lrange $stages end-1 end]
  foreach stage [concat [lreverse $trimmed] [lindex $trimmed end]] {
    if {$stage eq "" || abs($gap - $target) <= 0.5} {
      continue
    }
    set best [get_property [get_cells $stage] ref_name]
    set best_gap $gap
    foreach cell $trim_cells {
      replace_cell $stage $cell
      estimate_parasitics -placement
      set trial [block_gap $inst $registers clk ff]
      if {abs($trial - $target) < abs($best_gap - $target)} {
        set best $cell
        set best_gap $trial
      }
    }
    replace_cell $stage $best
    estimate_parasitics -placement
    set gap [block_gap $inst $registers clk ff]
  }

  # The gap must end within the window on both sides of the target
  set cells [lmap stage $stages {get_property [get_cells $stage] ref_name}]
  puts [format "align: %s from %+.1f ps, %d stages (%s), gap %+.1f ps at FF against the target %+.1f ps" \
    $name $start [llength $stages] [join $cells {, }] $gap $target]
  if {abs($gap - $target) > $window} {
    error [format "align: %s ends %+.1f ps from its target, outside the window of %.1f ps" $name [expr {$gap - $target}] $window]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

# Check the window again on the legalized stages
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set target $::env(TOP_BLOCK_TARGET_[[$inst getMaster] getName])
  set gap [block_gap $inst [boundary_registers $inst] clk ff]
  puts [format "align: %s legalized, gap %+.1f ps at FF against the target %+.1f ps" [$inst getName] $gap $target]
  if {abs($gap - $target) > $window} {
    error [format "align: %s ends %+.1f ps from its target once legalized, outside the window of %.1f ps" \
      [$inst getName] [expr {$gap - $target}] $window]
  }
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1
report_block_balance clk {ss ff}
report_summary "clock tree"

# Check and save
check_placement
check_supplies
check_macros
save_stage 4_1_cts
