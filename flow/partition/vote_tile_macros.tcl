# Vote tile memories

# Stand the banks in a column of four on each side edge, flush with the top of the core.
# The west column is mirrored so that every bank's pins face the lanes in the middle.
set banks [find_macros]
if {[llength $banks] != 8} {
  error "vote_tile: expected 8 register files, found [llength $banks]"
}
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1000.0}]

# Keep each column's pins, 12 nm inside its inner edge, off the M5 tracks
set pin_x 0.012
set west [between_tracks $core_left [expr {$bank_width - $pin_x}] 1 M5]
stack_column [lrange $banks 0 3] $west $core_top MY
set east [expr {$core_left + [snap_down [expr {$core_right - $bank_width - $core_left}] 0.054]}]
set east [between_tracks $east $pin_x -1 M5]
stack_column [lrange $banks 4 7] $east $core_top R0
