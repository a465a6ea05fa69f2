# Hold slack of each endpoint by the router's own estimates

set level $::env(LEVEL)
set out $::env(HOLD_ENDPOINTS_OUT)
set limit $::env(HOLD_ENDPOINTS_LIMIT)

# Open the final database with the flow's libraries, modes and corners
if {$level eq "eggplant_fpd"} {
  source flow/top/settings.tcl
  open_top_stage 6_final
} else {
  source flow/common/settings.tcl
  read_views
  read_corner_libraries {ss ff}
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_scenes {func shift} {ss ff}
  set_layers
  set_wire_rc -clock -layer M5
}

# Write every endpoint's worst hold slack at FF in both modes, under one estimate
proc write_endpoints {estimate file limit} {
  set channel [open $file w]
  foreach scene {func_ff shift_ff} {
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -slack_max $limit -digits 2
    }
    set count 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
        puts $channel [join [list $estimate $scene $pin $slack] \t]
        incr count
      }
    }
    if {!$count} {
      error "hold endpoints: no endpoint under $limit ps in $scene with $estimate estimates"
    }
    puts "hold endpoints: $count endpoints under $limit ps in $scene with $estimate estimates"
  }
  close $channel
}

# Estimates of the placement stages: wire lengths from the placement
estimate_parasitics -placement
write_endpoints placement $out/placement.tsv $limit

# Estimates of the global route stage: the routed guides, with the stage's share of tracks held back
foreach {layer share} $::env(HOLD_ENDPOINTS_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
write_endpoints global_route $out/global_route.tsv $limit

# The router's own extraction of the final layout
read_spef $build_dir/6_final.spef
write_endpoints extracted $out/extracted.tsv $limit
