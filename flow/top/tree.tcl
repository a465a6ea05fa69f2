# Top clock tree

source flow/top/settings.tcl

# Give the builder copies of the partitions' views whose clock tree paths are longer by a lead, so that it
# clocks every partition early and the next stage can align each one with delay stages alone
foreach corner {ss ff} {
  set tag [string toupper $corner]
  set copies {}
  foreach library $::env(BLOCK_LIBS_$tag) {
    if {![regexp "^(\\w+)_${corner}\\.lib\$" [file tail $library] -> master]} {
      error "tree: no partition in the view name [file tail $library]"
    }
    set copy $build_dir/lead_[file tail $library]
    write_lead_view $library $::env(TOP_BLOCK_LEAD_${tag}_$master) $copy
    lappend copies $copy
  }
  set ::env(BLOCK_LIBS_$tag) $copies
}

read_views
read_top_libraries {ss ff}
read_db $build_dir/3_place.odb
read_top_scenes {func shift} {ss ff}
set_top_layers
run_hook cts

# Print the partitions' clock latency with the lead, which the tree builder takes from the same views
foreach corner {ss ff} {
  foreach library $::env(BLOCK_LIBS_[string toupper $corner]) {
    puts [format "latency: %s inside %.1f ps at a clock slew of 20 ps" [file tail $library] [block_latency $library clk 20]]
  }
}

# Build both trees from LVT buffers, the partitions' clock pins balanced by their inner latency
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(LAYOUT_TOP_CTS_OPTIONS)

# Legalize and join the new cells to the grid
detailed_placement
global_connect
check_placement
save_stage 4_0_tree

