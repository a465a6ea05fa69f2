# Top scan chain stitching

# Each entry of SCAN_CHAINS names a clock and the scan ports of its chains, as {clock {in out} {in out} ..}.
# The flops are cut into horizontal bands of SCAN_BAND_HEIGHT and ordered along each band, alternating
# direction. Global placement leaves every flop at its own height, so ordering by exact height would send
# the chain from one side of the die to the other at almost every flop. In the top's thin bands that put
# about 1,700 chain nets across the channel between tiles 1 and 2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Return the net on an instance pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the net on a port, making one if the port is open
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove an instance whose outputs drive nothing, and then the drivers that only it loaded
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [[lindex $iterms 0] getInst]
    }
  }
}

# Drive a scan output port from the chain's last flop through a buffer at the port.
# Synthesis ties the port low, so the cells that drove it are taken off first.
proc drive_scan_output {name source} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  # Name the buffer without brackets, which a netlist would have to escape
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master "scan_buffer_[string map {[ _ ] {}} $name]"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Take a scan input port, which synthesis leaves open, through a buffer at the port, so that the port meets
# a buffer and not the chain's first flop. Return the net that the buffer drives.
proc receive_scan_input {name} {
  set net [port_net $name]
  if {[llength [$net getITerms]]} {
    error "scan stitch: scan input $name already meets [llength [$net getITerms]] pins"
  }
  set suffix [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master "scan_buffer_$suffix"]
  set out [odb::dbNet_create [ord::get_db_block] "scan_buffer_${suffix}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $out
}

foreach entry $::env(SCAN_CHAINS) {
  set clock [lindex $entry 0]
  set ports [lrange $entry 1 end]

  # Collect the clock's scan flops with their bands and places
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list [expr {[$box yMin] / $band_height}] [$box xMin] $inst]
  }
  if {![llength $flops]} {
    error "scan stitch: no scan flop on clock $clock"
  }

  # Order them band by band, west to east and back
  set ordered {}
  set forward 1
  set bands [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]]
  foreach band $bands {
    set members [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $flops $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap flop $members {lindex $flop 2}]
    set forward [expr {!$forward}]
  }

  # Cut the order into chains of equal length and connect each
  set count [llength $ports]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set previous [receive_scan_input $scan_in]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
    }
    drive_scan_output $scan_out $previous
    puts "scan stitch: chain $scan_in to $scan_out on $clock holds [llength $members] flops in [llength $bands] bands"
  }
}
