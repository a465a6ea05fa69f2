# Placed netlist for the equivalence check

source flow/common/settings.tcl

# Read the placed database
read_views
read_db $::env(EQUIVALENCE_DATABASE)

# Write the logic alone, without taps and other cells that hold no function
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] ne "BLOCK" && [string match TAPCELL* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIVALENCE_NETLIST)
puts "netlist: wrote $::env(EQUIVALENCE_NETLIST) without [llength $physical] physical cells"
