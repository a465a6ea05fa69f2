# Vote tile constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so its access gets 10% instead of 5%, and its setup and hold
# checks, which carry no derate otherwise, are taken 10% longer.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable
if {$mode eq "shift"} {
  # Hold scan enable high, since scan shift is timed alone and no capture cycle is timed
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan enable low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The timing views are written without drivers, since the top times its own nets into the pins.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set budget 3000
} else {
  set budget 700
}
# Earliest change at an input that a register of the top drives, and the earliest change that the top
# accepts at an output that a register here drives, in ps from the mean clock at the registers. Both are
# derived from the routed top at FF, less OCV and skew (doc/plan.rst, section Partition budgets).
# The tile index, scan inputs and scan enable keep 0.
set earliest_in 20
set earliest_out -10
proc budget_inputs {outside budget ports {earliest 0}} {
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min $earliest $ports
}
proc budget_outputs {outside budget ports {earliest 0}} {
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min $earliest $ports
}

# Reset, tile index and scan
budget_inputs $outside $budget [get_ports rst_n] $earliest_in
budget_inputs $outside $budget [get_ports {tile_id[*] scan_en scan_in[*]}]
budget_outputs $outside $budget [get_ports {scan_out[*]}]

# Distributor records
budget_inputs $outside $budget [get_ports {dist_valid dist_data[*]}] $earliest_in
budget_outputs $outside $budget [get_ports dist_ready] $earliest_out

# Configuration snapshot
budget_inputs $outside $budget [get_ports {cfg_cx[*] cfg_cy[*] cfg_dist_shift[*] cfg_pos_shift[*] cfg_floor[*] cfg_gap[*]}] $earliest_in

# Sequencing
budget_inputs $outside $budget [get_ports {ctl_clear ctl_frame_reset ctl_scan ctl_pass2 ctl_segments}] $earliest_in
budget_outputs $outside $budget [get_ports {sts_idle sts_clear_busy sts_scan_done}] $earliest_out

# Ring to the neighbouring tiles
budget_inputs $outside $budget [get_ports {ring_prev_in_valid ring_prev_in_data[*] ring_next_in_valid ring_next_in_data[*]}] $earliest_in
budget_outputs $outside $budget [get_ports {ring_prev_out_valid ring_prev_out_data[*] ring_next_out_valid ring_next_out_data[*]}] $earliest_out

# Position records to the verifier
budget_inputs $outside $budget [get_ports {pos_ready[*]}] $earliest_in
budget_outputs $outside $budget [get_ports {pos_valid[*] pos_data[*]}] $earliest_out

# Segment records to the verifier
budget_inputs $outside $budget [get_ports seg_ready] $earliest_in
budget_outputs $outside $budget [get_ports {seg_valid seg_data[*]}] $earliest_out
