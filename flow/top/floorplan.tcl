# Top floorplan

source flow/common/settings.tcl
source flow/common/pins.tcl

# Read the netlist with the partitions as blocks
read_views
read_libraries ss
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints func
source $build_dir/geometry.tcl

# Outline the L: the notch lies outside the die polygon, so no row, strap or pin reaches it
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Block every metal over the notch as well, for tools that read only the die's bounding box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch_box {expr {round($value * $dbu)}}] notch_left notch_bottom notch_right notch_top
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_left $notch_bottom $notch_right $notch_top
  }
}

# Route the top's nets up to M7, leaving M8 and M9 to the supply
set_routing_layers -signal M2-M7 -clock M4-M7
run_hook floorplan

# Find the partitions by master, tiles in index order
set tiles {}
set verifiers {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    vote_tile { lappend tiles [list [$inst getName] $inst] }
    verifier { lappend verifiers $inst }
  }
}
if {[llength $tiles] != 4 || [llength $verifiers] != 1} {
  error "floorplan: expected 4 vote_tile and 1 verifier instances, found [llength $tiles] and [llength $verifiers]"
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] {lindex $entry 1}]

# Place the tile row west to east and the verifier above tiles 0 and 1, none turned or mirrored
foreach inst $tiles origin $tile_origins {
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set verifier [lindex $verifiers 0]
place_macro -macro_name [$verifier getName] -location $verifier_origin -orientation R0 -exact
$verifier setPlacementStatus FIRM

# Cut the rows out of a box, keeping the pieces on either side
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] box_left box_bottom box_right box_top
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_bottom || [$bounds yMin] >= $box_top
        || [$bounds xMax] <= $box_left || [$bounds xMin] >= $box_right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_left [$bounds xMin]
    set row_right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_left - $row_left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orientation HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_left + (($box_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_right - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orientation HORIZONTAL $right_sites $site_width
    }
  }
}

# Keep the narrow channels between tiles for wiring. The channel under the verifier keeps its rows,
# because the stream repeaters of tiles 0 and 1 belong there.
foreach box $tile_channel_boxes {
  cut_rows_in $box
}

# Cut rows around the partitions and place taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the ports on their edges, two vertical layers for the candidates' short stretch of north edge
foreach side {west north south} {
  set_io_pin_constraint -pin_names [ports_matching [set ${side}_ports]] -region [set ${side}_region]
}
place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 2.0

# Swap in the scan flops
source flow/common/scan_swap.tcl

save_stage 2_1_floorplan
