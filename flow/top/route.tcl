# Top detailed route

source flow/top/settings.tcl

open_top_stage 5_1_grt
run_hook route

# Drive long nets with the strongest buffer of their flavour. A net that spans a partition can take
# no repeater above it, and the sign-off's extraction reads such a net's far pin slower than the
# router's own, so a weaker buffer there can break the slew limit after routing.
set span_limit [expr {$::env(TOP_LONG_NET_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
global_route -start_incremental
set upsized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $span_limit} {
    continue
  }
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> drive flavour] || $drive >= 16} {
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$flavour]
  incr upsized
}
puts "route: $upsized buffers on nets over $::env(TOP_LONG_NET_SPAN) um made BUFx24"
detailed_placement
global_route -end_incremental

# Route in detail on M2 to M7, M1 only to reach the cells' pins
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
run_hook route_repair

# Check and save
check_supplies
save_stage 5_2_route
