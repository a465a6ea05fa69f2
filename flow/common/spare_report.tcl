# Spare cell report

# Count the spares apart from the function's cells, and find the core point farthest from every
# group as the groups were legalized. Needs the procedures of spares.tcl in the same session.
set report_block [ord::get_db_block]
set report_dbu [$report_block getDbUnitsPerMicron]
set spare_members [dict create]
set function_cells 0
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {^spare_(.+)_(tiehi|tielo|[0-9]+)$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend spare_members $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    incr function_cells
  }
}

# Take each group's centre as the mean of its cells
set report_centres {}
set report_spares 0
dict for {group places} $spare_members {
  set sum_x 0
  set sum_y 0
  foreach {x y} $places {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $places] / 2}]
  incr report_spares $count
  lappend report_centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set report_groups [dict size $spare_members]
if {!$report_groups} {
  error "spares: no spare cells in the layout"
}

set report_farthest 0
set report_point {0 0}
set report_points [spare_points]
foreach {x y} $report_points distance [spare_distances $report_points $report_centres] {
  if {$distance > $report_farthest} {
    set report_farthest $distance
    set report_point [list $x $y]
  }
}
set report_farthest [expr {$report_farthest / $report_dbu}]
set report_metric [expr {[info exists ::env(SPARE_METRIC)] && $::env(SPARE_METRIC) eq "axes" ? "along the axes" : "in a line"}]
puts [format "spares: %d cells in %d groups, farthest core point %.1f um %s from a group, at (%.1f, %.1f) um" \
  $report_spares $report_groups $report_farthest $report_metric \
  [expr {double([lindex $report_point 0]) / $report_dbu}] [expr {double([lindex $report_point 1]) / $report_dbu}]]
puts [format "spares: %d function cells besides taps and memories, spares %.2f%% of them" \
  $function_cells [expr {100.0 * $report_spares / $function_cells}]]

# Stop where a group is farther than the limit
if {$report_farthest > $::env(SPARE_DISTANCE)} {
  error [format "spares: a core point lies %.1f um from the nearest group, over the limit of %s um" \
    $report_farthest $::env(SPARE_DISTANCE)]
}
