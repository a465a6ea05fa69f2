# Top detailed route

source flow/top/settings.tcl
source flow/top/input_change.tcl

open_top_stage 5_1_grt
run_hook route
puts "balance: global route estimate"
report_block_balance clk {ss ff}

# Plan the long nets' drivers and repeaters. A run over a partition can take no repeater, and
# sign-off's extraction reads its far pin slower than the router's own, so such a net keeps the
# strongest buffer; every other long net is cut by repeaters in the bands and channels.
source flow/top/repeaters.tcl
global_route -start_incremental
plan_long_nets $::env(TOP_LONG_NET_SPAN) $::env(TOP_REPEATER_REACH) $::env(TOP_REPEATER_CELL) \
  $::env(TOP_STRONG_DRIVE) $::env(TOP_STRONG_BUFFER)
detailed_placement
global_route -end_incremental

# Route in detail on M2 to M7, M1 only to reach the cells' pins
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
run_hook route_repair
puts "balance: router's extraction"
report_block_balance clk {ss ff}

# Trim the alignment stages' flavours on the sign-off's extraction of the routed clock
source flow/top/trim.tcl
extract_top 5_2_route
puts "balance: sign-off's extraction, before the trim"
report_block_balance clk {ss ff}

# Add or take off whole stages where a partition's routed gap lies beyond the trim's reach, since the
# estimates that placed the stages misread the routed clock by up to 20 ps, route them and trim again.
# A partition that the trim leaves outside its window gets one stage more or less, up to three times.
set moves [alignment_moves clk $::env(TOP_ALIGN_STEP)]
for {set attempt 1} {1} {incr attempt} {
  if {[llength $moves]} {
    global_route -start_incremental
    apply_alignment_moves $moves
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
      -verbose 1
    extract_top 5_2_route
    puts "balance: sign-off's extraction, after the stages moved"
    report_block_balance clk {ss ff}
  }
  set moves [trim_alignment clk $::env(TOP_TRIM_FLAVOURS)]
  if {![llength $moves]} {
    break
  }
  if {$attempt == 3} {
    error "trim: [dict keys $moves] still outside their windows after three trims"
  }
}
report_block_balance clk {ss ff}

# Repair again on the sign-off's extraction, which reads long straight runs and the clock trunks slower
# than the router's own. Setup keeps the flat mean clock's spread in hand, since flat timing counts the
# port budgets from it. Each round routes the new cells, mends their antennas and extracts again.
set hold_scenes {func_ss func_ff shift_ss shift_ff}
set setup_scenes {func_ss shift_ss}
for {set round 1} {1} {incr round} {
  extract_top 5_2_route
  set hold [worst_slack min $hold_scenes]
  set setup [worst_slack max $setup_scenes]
  puts [format "extracted: round %d, setup %.1f ps against %.1f ps, hold %.1f ps against %.1f ps" \
    $round $setup $::env(TOP_SETUP_MARGIN_EXTRACTED) $hold $::env(TOP_HOLD_MARGIN_EXTRACTED)]

  # The partition inputs whose earliest change comes too soon for the final stage's check, with a margin
  set early [early_block_inputs clk [expr {$::env(TOP_INPUT_ALLOWANCE) + $::env(TOP_INPUT_PAD_MARGIN)}]]
  foreach entry $early {
    puts [format "extracted: %s changes %.1f ps after its reference clock, least %.1f ps with the margin" {*}$entry]
  }
  if {$hold >= $::env(TOP_HOLD_MARGIN_EXTRACTED) && $setup >= $::env(TOP_SETUP_MARGIN_EXTRACTED) && ![llength $early]} {
    break
  }
  if {$round > $::env(TOP_EXTRACTED_ROUNDS)} {
    error "extracted: still short after $::env(TOP_EXTRACTED_ROUNDS) rounds"
  }
  set before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_design {*}$::env(LAYOUT_REPAIR_DESIGN_OPTIONS)
  if {$setup < $::env(TOP_SETUP_MARGIN_EXTRACTED)} {
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_EXTRACTED)
  }
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_EXTRACTED) {*}$::env(LAYOUT_HOLD_OPTIONS)

  # Delay each early partition input by a buffer ahead of its pin, which the hold repair does not add,
  # since the partition's view asks less of that pin than its budget
  foreach entry $early {
    set pin [get_pins [lindex $entry 0]]
    insert_buffer -load_pins $pin -buffer_cell $::env(TOP_INPUT_PAD_CELL) -buffer_name input_pad -net_name input_pad
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match input_pad* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  detailed_placement
  global_route -end_incremental
  puts "extracted: round $round added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
  detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
      -verbose 1
  }
}

# Check and save
check_supplies
save_stage 5_2_route
report_routed_limits func_ss {func_ss func_ff shift_ss shift_ff}
