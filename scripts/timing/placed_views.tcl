# Placed netlist and estimated parasitics

# Write the netlist of a placed DEF and the parasitics that its placement implies, for flat timing
# before the routed views exist. Wires are estimated with the kit's layer values.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_def $::env(FLAT_DEF)
source $::env(FLAT_RC)

# Estimate every net from its pins' places
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)
puts "placed views: [[ord::get_db_block] getName] written to $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
