# Metal-only route

source flow/scripts/common.tcl
source flow/scripts/eco_common.tcl
load_corners
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set file [open [file rootname $::env(IN_DB)].nets]
set names [split [string trim [read $file]] \n]
close $file

# Route the nets whose pins the edit moved. An antenna diode would be a new
# cell, so none is inserted and an antenna fault stops the stage
set repair_rounds 0
lassign [route_edit $names] violations antennas diodes
save_checkpoint

# Time the routed wires, after the checkpoint, since extraction drops the
# router's patches
extract_parasitics -for_timing
read_constraints
report_stage route [list "drc_violations $violations" "antenna_nets $antennas" "nets_rerouted [llength $names]"]

if {$violations > 0 || $antennas > 0} {
  puts "routing left $violations violations and $antennas antenna nets"
  exit 1
}
