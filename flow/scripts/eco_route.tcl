# ECO route

source flow/scripts/common.tcl
source flow/scripts/eco_common.tcl
load_corners
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the nets whose pins the edit changed
set file [open [file rootname $::env(IN_DB)].nets]
set names [split [string trim [read $file]] \n]
close $file
# Give the patch's long nets double spacing. The inspection's type bits
# come from gates of the link SRAM's decoders about 750 um east of the
# scanner, and at the minimum spacing a single-strength gate's slew there
# passed the slow corner's limit
set long_net_length 300.0
create_ndr -name eco_long -spacing *2
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spaced 0
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set length [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$length > $long_net_length} {
    assign_ndr -ndr eco_long -net $name
    puts [format "double spacing on %s, %.0f um between its pins" $name $length]
    incr spaced
  }
}
lassign [route_edit $names] violations antennas diodes
save_checkpoint

# Time the routed wires, after the checkpoint, since extraction drops the
# router's patches
extract_parasitics -for_timing
read_constraints
report_stage route [list "drc_violations $violations" "antenna_nets $antennas" "nets_rerouted [llength $names]" \
  "antenna_diodes $diodes"]

if {$violations > 0 || $antennas > 0} {
  puts "routing left $violations violations and $antennas antenna nets"
  exit 1
}
