# Verifier pins

set block [ord::get_db_block]
set die [$block getDieArea]

# Bring the position and segment streams in on the south edge, where the tiles are
set_io_pin_constraint -pin_names [ports_matching {pos_* seg_*}] -region bottom:*

# Put results, configuration, control and status on the east edge, below the memory column there
set lowest [expr {[$die dy] / 1000.0}]
foreach inst [find_macros] {
  set lowest [expr {min($lowest, [[$inst getBBox] yMin] / 1000.0)}]
}
set_io_pin_constraint -pin_names [ports_matching {res_* cfg_* ctl_* sts_* clk rst_n scan_*}] \
  -region [format "right:0-%.3f" [expr {$lowest - 2.0}]]

place_pins -hor_layers {M4 M6} -ver_layers M5
