# Verifier pins

# Bring the position and segment streams in on the south edge, where the tiles are
set_io_pin_constraint -pin_names [ports_matching {pos_* seg_*}] -region bottom:*

# Put results, configuration, control and status on the east edge. The bank column there blocks
# M1 to M4 only, so their wires cross it on M5 and M6.
set_io_pin_constraint -pin_names [ports_matching {res_* cfg_* ctl_* sts_* clk rst_n scan_*}] -region right:*

place_pins -hor_layers {M4 M6} -ver_layers M5
