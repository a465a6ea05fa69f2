# Scan flop swap

# Replace each plain flop by its scan twin under the same name, with its test enable on scan_en.
# The library has no scan command here, so the netlist is edited directly; chains are stitched after placement.
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set scan_exclude $::env(SCAN_EXCLUDE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  # Note the nets of the plain flop, then build its twin in its place
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left but those excluded on purpose
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_twins] && [$inst getName] ni $kept} {
    incr left
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] excluded, $left left"
if {$left} {
  error "scan swap: $left plain flops left"
}
