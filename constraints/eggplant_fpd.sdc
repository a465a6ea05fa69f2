# Eggplant-FPD top-level constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Core and register clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
if {$mode eq "shift"} {
  # Hold scan enable high, since scan shift is timed alone and no capture cycle is timed
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan enable low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cand_valid cand_data[*]}]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
proc budget_inputs {reference budget ports} {
  set_input_delay {*}$reference -max $budget $ports
  set_input_delay {*}$reference -min 0 $ports
}
proc budget_outputs {reference budget ports} {
  set_output_delay {*}$reference -max $budget $ports
  set_output_delay {*}$reference -min 0 $ports
}
if {$mode eq "shift"} {
  set edge_budget 3000
  set candidate_budget 3000
  set register_budget 3000
  set other_budget 3000
} else {
  set edge_budget 400
  set candidate_budget 550
  set register_budget 2500
  set other_budget 400
}

# Edge records from the image processor
budget_inputs $core $edge_budget [get_ports {edge_valid edge_data[*] edge_pass edge_first edge_last}]
budget_outputs $core $edge_budget [get_ports edge_ready]

# Candidate records to the decode sampler
budget_inputs $core $candidate_budget [get_ports cand_ready]
budget_outputs $core $candidate_budget [get_ports {cand_valid cand_data[*]}]

# Register port
budget_inputs $register $register_budget [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
budget_outputs $register $register_budget [get_ports {reg_ack reg_rdata[*]}]

# Core reset and scan; chain 11 shifts on the register clock, the others on the core clock
budget_inputs $core $other_budget [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
budget_outputs $core $other_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
budget_inputs $register $other_budget [get_ports {scan_in[11]}]
budget_outputs $register $other_budget [get_ports {scan_out[11]}]

# Register port crossing
# The request level and the acknowledge level cross through two-flop synchronizers, and the held address,
# write data and read data are sampled only after a synchronized level has risen, so they are stable by then.
# Each crossing path is bounded to one core period, which keeps the held words inside that window, and no hold
# check applies between the two asynchronous clocks.
# Bound the register-clock side into the core clock
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop hold from the register clock to the core clock, which are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the core side into the register clock
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
# Drop hold from the core clock to the register clock, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Core reset into the register-clock copy of it
# rst_n clears the reg_clk copy of the core reset at once, and the two synchronizer stages retime its release,
# so this path is bounded by one register-clock period rather than by the core period of the crossings above.
set_max_delay -ignore_clock_latency [get_property [get_clocks reg_clk] period] -from [get_ports rst_n] -to [get_cells {u_port_core_reset_sync.stage*}]
