# Placed timing at the slow corner

source flow/common/settings.tcl

read_views
read_libraries ss
read_db $build_dir/3_place.odb
read_constraints $::env(REPORT_MODE)
set_layers
estimate_parasitics -placement

# Summarize slack
puts "timing: mode $::env(REPORT_MODE), slow corner, placed wires, ideal clocks"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1
# Report the paths that leave and enter the memories
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
puts "memories: paths from the memories"
report_checks -path_delay max -from [get_cells $memories] -group_path_count 3 -format end -digits 1
report_checks -path_delay max -from [get_cells $memories] -digits 1
puts "memories: paths into the memories"
report_checks -path_delay max -to [get_cells $memories] -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# Count cells by threshold voltage and the core's use, with the spare cells apart
set flavours {R 0 L 0 SL 0}
set cells 0
set spares 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [[ord::get_db_block] getCoreArea]
puts [format "cells: %d logic cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts "cells: $spares spare cells apart"
puts [format "utilization: %.1f%% of a core of %.2f x %.2f um" \
  [expr {100.0 * $area / ([$core dx] * [$core dy] / 1e6)}] [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
run_hook report
