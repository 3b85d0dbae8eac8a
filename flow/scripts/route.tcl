# Detailed route

source flow/scripts/common.tcl
load_corners
estimate_parasitics -global_routing
read_constraints
set_routing_layers -signal [join $signal_layers -]

# Route on the tracks along the global routes, curing antennas on the way
utl::teeStringBegin
detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.txt -verbose 1
set messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route.antenna.txt]
save_checkpoint

# Time the routed wires, after the checkpoint, since extraction drops the
# router's patches
extract_parasitics -for_timing
read_constraints
report_stage route [list "drc_violations $violations" "antenna_nets $antennas"]

if {$violations > 0 || $antennas > 0} {
  puts "routing left $violations violations and $antennas antenna nets"
  exit 1
}
