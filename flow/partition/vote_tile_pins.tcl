# Vote tile pins

set die [[ord::get_db_block] getDieArea]

# Share the south edge: ring to the previous tile at the west end, to the next tile at the east end,
# and the distributor, configuration, sequencing, clock and scan pins between them
share_edge bottom [expr {[$die dx] / 1000.0}] {
  {ring_prev_*}
  {dist_* cfg_* ctl_* sts_* tile_id* clk rst_n scan_*}
  {ring_next_*}
}

# Face the position and segment streams north, towards the verifier and the notch band
set_io_pin_constraint -pin_names [ports_matching {pos_* seg_*}] -region top:*

place_pins -hor_layers M4 -ver_layers M5
