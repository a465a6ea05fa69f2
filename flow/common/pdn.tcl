# Partition power grid

# Join every supply pin to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top to land on
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# Reach the memories' M4 rails from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
