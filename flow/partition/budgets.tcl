# Partition budgets for the hand-off

source flow/common/settings.tcl

# Load one corner alone. The register nearest the mean clock arrival, which the budgets count from,
# is a different one at each corner, so every corner gets a file of its own.
set mode $::env(MODE)
set corner $::env(CORNER)
read_views
read_libraries $corner
read_db $build_dir/6_final.odb

# Read the final stage's extraction before the constraints, so that the reference pins are chosen
# on the routed wires
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# Write the mode's constraints with every budget and reference pin resolved, port drivers kept
read_constraints $mode
set budgets $build_dir/${level}_${mode}_$corner.sdc
write_sdc $budgets

# Check that the file keeps the drivers and gives every delay its reference pin
set channel [open $budgets]
set text [read $channel]
close $channel
set drivers [regexp -all -line {^set_driving_cell\s} $text]
set delays [regexp -all -line {^set_(input|output)_delay\s} $text]
set referenced [regexp -all -line {^set_(input|output)_delay\s.*-reference_pin\s} $text]
if {!$drivers || !$delays || $referenced != $delays} {
  error "budgets: $budgets has $drivers driver lines and $referenced of $delays delays with a reference pin"
}
regexp -line {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text -> reference
puts "budgets: mode $mode at $corner, $drivers drivers and $referenced delays from $reference, in $budgets"
