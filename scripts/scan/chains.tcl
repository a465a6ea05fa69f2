# Scan chain trace

# Reads a placed or routed DEF, writes its netlist and traces each chain from its scan input port.
# A chain passes only through buffers, inverters (clock inverters too), scan flops (entering at SI, leaving at QN) and, at the top,
# through a partition from its scan_in[N] pin to its scan_out[N] pin. The report lists, for each chain,
# the flops, the inverting stages and the partitions it passes.
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)
puts "chains: netlist of [$block getName] written to $::env(SCAN_NETLIST)"

# Return the signal output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the scan sinks that a net reaches through buffers and inverters, each as {kind object inversions}
proc scan_sinks {net inversions} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend sinks [list block $iterm $inversions]
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [$master getName]
    if {[string match SDF* $name]} {
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      }
      continue
    }
    # The repairs may put a clock inverter (CKINVDC) on a scan path too
    if {[regexp {^(BUF|HB|INV|CKINVDC)} $name]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[scan_sinks $next [expr {$inversions + [regexp {^(INV|CKINVDC)} $name]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  return $sinks
}

# Count the scan flops of the level. An unused spare flop (spare_*, its output open) is counted
# apart, since it stays off the chains until a fix takes it into use.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]] && [output_net $inst] eq "NULL"} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}

set report [open $::env(SCAN_REPORT) w]
puts $report "design [$block getName]"
puts $report "scan_flops $scan_flops"
puts $report "spare_flops $spare_flops"

# List the masters, each with its count of signal pins
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $report "master $name $signals"
}

# Write the ports for the testbench
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $report "port [$bterm getName] [$bterm getIoType]"
}

# Trace each chain from its scan input
set chained [dict create]
foreach bterm [$block getBTerms] {
  set input [$bterm getName]
  if {![string match scan_in* $input] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set through {}
  set problem ""
  set output ""
  while {$problem eq "" && $output eq ""} {
    if {$net eq "NULL"} {
      set problem "open after $flops flops"
      break
    }
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan sinks on net [$net getName] after $flops flops"
      if {[llength $through]} {
        append problem " and [lindex $through end]"
      }
      break
    }
    lassign [lindex $sinks 0] kind object stages
    incr inversions $stages
    switch $kind {
      flop {
        set name [$object getName]
        if {[dict exists $chained $name]} {
          set problem "flop $name is reached twice"
          break
        }
        dict set chained $name $input
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set out_pin [string map {scan_in scan_out} $pin]
        lappend through "[$inst getName]:$pin:$out_pin"
        set out_iterm [$inst findITerm $out_pin]
        if {$out_iterm eq "NULL"} {
          set problem "[$inst getName] has no pin $out_pin"
          break
        }
        set net [$out_iterm getNet]
      }
      port {
        set output [$object getName]
      }
    }
  }
  if {$problem ne ""} {
    puts $report "broken $input {$problem}"
    puts "chains: $input broken: $problem"
  } else {
    puts $report "chain $input $output $flops $inversions {[join $through " "]}"
    puts "chains: $input to $output: $flops flops, $inversions inverting stages, through {[join $through " "]}"
  }
}

puts $report "chained [dict size $chained]"
close $report
puts "chains: [dict size $chained] of $scan_flops scan flops are on a chain, $spare_flops unused spare flops apart"
