# Top clock tree alignment

source flow/top/settings.tcl

open_top_stage 4_0_tree
run_hook cts
estimate_parasitics -placement
report_block_balance clk {ss ff} $::env(CTS_BLOCK_BALANCE)

# Align each partition's registers with their boundary registers at FF, where hold binds across the
# boundary, by delay stages ahead of its clock pin. The tree stage leaves every partition early by its lead.
# The target allows for the routed clock wires, which close the gap by 7 to 12 ps against this estimate,
# and leaves the partitions a little early, since their inputs take the top's earliest change.
set target $::env(TOP_BLOCK_TARGET)
set step $::env(TOP_ALIGN_STEP)
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set registers [boundary_registers $inst]
  set gap [block_gap $inst $registers clk ff]
  if {$gap - $target > $step / 2.0} {
    error [format "align: %s is %.1f ps late, more than the tree's lead allows for" $name [expr {$gap - $target}]]
  }
  set stages 0
  while {$target - $gap > $step / 2.0} {
    if {$stages == $::env(TOP_ALIGN_STAGES)} {
      error [format "align: %s still %.1f ps early after %d stages" $name [expr {$target - $gap}] $stages]
    }
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $::env(TOP_ALIGN_BUFFER) \
      -buffer_name align_${name}_$stages -net_name align_${name}_$stages
    estimate_parasitics -placement
    set gap [block_gap $inst $registers clk ff]
    incr stages
  }
  puts [format "align: %s gets %d delay stages, gap %+.1f ps at FF" $name $stages $gap]
}
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1
report_block_balance clk {ss ff} $::env(CTS_BLOCK_BALANCE)
report_summary "clock tree"

# Check and save
check_placement
check_supplies
check_macros
save_stage 4_1_cts
