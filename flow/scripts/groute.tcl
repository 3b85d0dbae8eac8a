# Global route

source flow/scripts/common.tcl
load_corners
estimate_parasitics -placement
read_constraints
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Add the level's own cells ahead of routing
if {[file exists $::level_dir/groute.tcl]} {
  source $::level_dir/groute.tcl
}

# Route the clock and signal nets. The router writes a congestion report
# only where it finds congestion, so drop the report of an earlier run
file delete -force $::env(REPORTS_DIR)/groute.congestion.rpt
utl::teeStringBegin
global_route -congestion_report_file $::env(REPORTS_DIR)/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints

# Repair timing on the routed wires and route the nets that changed; repeat
# while the new routes leave setup, hold, slew or load missed. A level may
# keep a larger share of each load limit in hand here
if {![info exists route_cap_margin]} {
  set route_cap_margin $cap_margin
}
for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1 && [file exists $::level_dir/groute_clocks.tcl]} {
    source $::level_dir/groute_clocks.tcl
  }
  repair_design -case_ports -slew_margin $slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $setup_margin
  hold_margins 1
  repair_timing -hold -hold_margin $hold_margin
  hold_margins 0
  join_scanner_group
  detailed_placement
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "repair round %d: setup %.3f ns, hold %.3f ns, %d pins over slew or load limits" \
    $round $setup $hold $limits]
  if {$setup >= 0 && $hold >= 0 && $limits == 0} {
    break
  }
}

# Add the level's own steps on the repaired wires
if {[file exists $::level_dir/groute_end.tcl]} {
  source $::level_dir/groute_end.tcl
}
set messages [utl::teeStringEnd]

# Protect the gates against antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/groute.antenna.txt]

# Count the overflow left on the gcell edges by the last route
set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)$} $messages]
set overflow [lindex $totals end]

estimate_parasitics -global_routing
report_stage groute [list "overflow $overflow" "antenna_nets $antennas" "repair_rounds [expr {min($round, $repair_rounds)}]"]
save_checkpoint
