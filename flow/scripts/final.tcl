# Final database, netlist and parasitics

source flow/scripts/common.tcl
load_corners
set out [file rootname $::env(OUT_DB)]

# Write the layout before extraction, which drops the router's patches
save_checkpoint
write_def $out.def
write_verilog $out.v

# Check placement, supply pins and grid, fillers included
check_placement -verbose
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check the routing against the rules once more
utl::teeStringBegin
drt::check_drc -output_file $::env(REPORTS_DIR)/final.drc.txt
set messages [utl::teeStringEnd]
regexp {check_drc: (\d+) violations} $messages -> violations
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final.antenna.txt]

# Extract with the flow platform's rules, which hold one model for every
# corner, and time both corners on the result
extract_parasitics
write_spef $out.spef
read_spef $out.spef
read_constraints
report_clock_skew > $::env(REPORTS_DIR)/final.skew.txt
report_stage final [list "drc_violations $violations" "antenna_nets $antennas" "open_supply_pins $open_supplies"]

if {$violations > 0 || $antennas > 0 || $open_supplies > 0} {
  puts "the final layout has $violations violations, $antennas antenna nets and $open_supplies open supply pins"
  exit 1
}
