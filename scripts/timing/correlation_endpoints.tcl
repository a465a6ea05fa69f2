# Top timing by each of the router's estimates

source flow/top/settings.tcl
open_top_stage 6_final

set out $::env(CORRELATION_OUT)

# Return every endpoint's worst slack in one scene, as a dictionary by pin
proc endpoint_slacks {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 3 -no_line_splits
  }
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    } elseif {[regexp {^\[(INFO|WARNING) } $line]} {
      puts $line
    } elseif {![regexp {^(\s*|-+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|(max|min)_delay/(setup|hold) group .+)$} $line]} {
      error "correlation endpoints: unparsed line in the $delay report of $scene: $line"
    }
  }
  if {![dict size $slacks]} {
    error "correlation endpoints: no $delay endpoint in $scene"
  }
  return $slacks
}

# Return the early and late arrival of the rising clk at a pin in one scene
proc rising_arrivals {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "correlation endpoints: no rising clk at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Write hold at FF, setup at SS and the rising clk at the top's register clock pins and at the partitions'
# clock pins, under the parasitics that the timer holds now
proc write_estimate {estimate file} {
  # Read the constraints again, so that the port budgets count from the register nearest the mean clock
  # arrival under these parasitics, as the sign-off picks it on its own extraction
  read_top_scenes {func shift} {ss ff}

  set channel [open $file w]
  foreach {kind delay scenes} {hold min {func_ff shift_ff} setup max {func_ss shift_ss}} {
    foreach scene $scenes {
      set slacks [endpoint_slacks $delay $scene]
      dict for {pin slack} $slacks {
        puts $channel [join [list $estimate $kind $scene $pin $slack] \t]
      }
      puts "correlation endpoints: $estimate, [dict size $slacks] $kind endpoints in $scene"
    }
  }

  # Take the partitions' clock pins apart from the registers, since their views count as registers
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [get_pins [$inst getName]/clk]
    }
  }
  set block_names [lmap pin $blocks {get_full_name $pin}]
  set sinks [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_full_name $pin] in $block_names} continue
    set pin
  }]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    foreach {kind pins} [list arrival $sinks block_arrival $blocks] {
      foreach pin $pins {
        puts $channel [join [list $estimate $kind $scene [get_full_name $pin] {*}[rising_arrivals $pin $scene]] \t]
      }
    }
    puts "correlation endpoints: $estimate, clk at [llength $sinks] register clock pins and [llength $blocks] partition pins in $scene"
  }
  close $channel
}

# Estimate the wires from the placement
estimate_parasitics -placement
write_estimate placement $out/placement.tsv

# Estimate them from the global routes, with the stage's share of tracks held back
foreach {layer share} $::env(CORRELATION_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
write_estimate global_route $out/global_route.tsv

# Extract the routed wires in this session, as the routed repair reads them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/router_extraction.spef
read_spef $out/router_extraction.spef
report_parasitic_annotation
write_estimate router_extraction $out/router_extraction.tsv

# Read the final stage's extraction file
read_spef $build_dir/6_final.spef
report_parasitic_annotation
write_estimate final_spef $out/final_spef.tsv

# Read the sign-off's extraction. Nets that its file lacks keep the final stage's parasitics.
read_spef $::env(CORRELATION_SIGNOFF_SPEF)
report_parasitic_annotation
write_estimate signoff_spef $out/signoff_spef.tsv
