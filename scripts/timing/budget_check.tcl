# Partition budget check session

# Load one corner, the routed database and its extraction
set_thread_count $::env(BUDGET_THREADS)
foreach lef $::env(BUDGET_LEFS) {
  read_lef $lef
}
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)

# Read the partition's own constraints as the flow does, or a resolved file with nothing set
if {[info exists ::env(BUDGET_OWN_MODE)]} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(BUDGET_OWN_MODE)
}
read_sdc $::env(BUDGET_SDC)

# Report the totals
puts "budget: begin totals"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_tns -min -digits 4
puts "violators max [sta::endpoint_violation_count max]"
puts "violators min [sta::endpoint_violation_count min]"
puts "budget: end totals"

# Write the setup and hold slack of every endpoint and every port
set channel [open $::env(BUDGET_SLACKS) w]
set endpoints 0
foreach pin [sta::endpoints] {
  puts $channel "endpoint\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  incr endpoints
}
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  puts $channel "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
  incr ports
}
close $channel
puts "budget: $endpoints endpoints and $ports ports written to $::env(BUDGET_SLACKS)"
