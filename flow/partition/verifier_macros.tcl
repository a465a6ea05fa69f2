# Verifier memories

# Stand the histogram banks in four columns of two, flush with the top of the core: one on each side
# edge and two back to back in the middle, each turned so that its pins face the logic beside it.
set banks [find_macros]
if {[llength $banks] != 8} {
  error "verifier: expected 8 memories, found [llength $banks]"
}
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1000.0}]
set middle [expr {$core_left + [snap_down [expr {($core_right - $core_left) / 2}] 0.054]}]
set east [expr {$core_left + [snap_down [expr {$core_right - $bank_width - $core_left}] 0.054]}]

stack_column [lrange $banks 0 1] $core_left $core_top MY
stack_column [lrange $banks 2 3] [expr {$middle - $bank_width}] $core_top R0
stack_column [lrange $banks 4 5] $middle $core_top MY
stack_column [lrange $banks 6 7] $east $core_top R0
