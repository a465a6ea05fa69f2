# Top final database

source flow/top/settings.tcl

source flow/top/input_change.tcl

open_top_stage 5_3_fill
run_hook final
check_placement
check_supplies
check_macros

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build_dir/6_final.v

# Extract as the sign-off does, and time every mode at both corners
extract_top 6_final
report_summary "final, extracted"
report_scene_slacks {func_ss func_ff shift_ss shift_ff}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
set balance [report_block_balance clk {ss ff} $::env(CTS_BLOCK_BALANCE)]
set late [report_block_input_change clk $::env(TOP_INPUT_ALLOWANCE)]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "scene: $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constrained
check_port_buffers {INPUT OUTPUT}

# The partition budgets rest on the balance: a top whose partition stands further ahead of its boundary
# registers than the outputs' budget allows, or whose inputs change too soon for a partition's minimum
# input delay, is no final database
set misses {}
if {$balance > $::env(CTS_BLOCK_BALANCE)} {
  lappend misses [format "a partition's registers are clocked %.1f ps ahead of their boundary registers at FF, over the limit of %.1f ps" $balance $::env(CTS_BLOCK_BALANCE)]
}
if {[llength $late]} {
  lappend misses "the inputs of [join $late {, }] change sooner than their minimum input delay and its allowance"
}
if {[llength $misses]} {
  foreach suffix {odb def v spef sdc} {
    file delete $build_dir/6_final.$suffix
  }
  error "final: [join $misses {; }]; the final database is removed"
}
