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

# Give the vias the technology LEF's resistance, as the sign-off's
# extraction does
source flow/scripts/spef_corners.tcl
lef_via_resistance

# Extract once with the flow platform's rules, which hold one model, and
# scale the capacitance for each corner as the sign-off does
extract_parasitics
write_spef $out.spef
write_corner_spefs $out.spef ${out}_

# Time each corner on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner ${out}_$corner.spef
}
read_constraints

# Check that the corners see different wires, on the longest net. A file
# read for every corner would leave both at one capacitance
set longest ""
set most 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set length [[$net getWire] getLength]
  if {$length > $most} {
    set most $length
    set longest [$net getName]
  }
}
set wire_caps {}
foreach corner {slow fast} {
  with_output_to_variable text {report_net -corner $corner -digits 5 $longest}
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> cap]} {
    error "no wire capacitance of $longest at the $corner corner"
  }
  dict set wire_caps $corner $cap
  puts [format "wire capacitance of %s at the %s corner: %.5f pF" $longest $corner $cap]
}
set ratio [expr {[dict get $wire_caps slow] / [dict get $wire_caps fast]}]
set expected [expr {[dict get $spef_corner_scales slow] / [dict get $spef_corner_scales fast]}]
if {abs($ratio / $expected - 1) > 0.01} {
  error [format "the slow corner's wires are %.3f times the fast corner's, expected %.3f" $ratio $expected]
}
report_clock_skew > $::env(REPORTS_DIR)/final.skew.txt
set lines [list "drc_violations $violations" "antenna_nets $antennas" "open_supply_pins $open_supplies"]

# Clock offset of the link SRAM's read-data registers against each port's
# clock pin, where the level sets one
if {[info exists link_read_offset]} {
  foreach {port pattern} {A u_link_sram.a_rdata* B u_link_sram.b_rdata*} {
    foreach corner {slow fast} {
      set macro_pin [get_pins u_link_sram.u_macro/${port}_CLK]
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $macro_pin}
      if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $macro_pin]"
      }
      set pin_arrival [expr {($early + $late) / 2}]
      set arrivals {}
      foreach register [get_cells -filter "is_sequential" $pattern] {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins [get_full_name $register]/CLK]}
        if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
          error "no clock arrival at [get_full_name $register]/CLK"
        }
        lappend arrivals [expr {($early + $late) / 2}]
      }
      lappend lines [format "link_read_offset_%s_%s %.3f" $port $corner [expr {[mean $arrivals] - $pin_arrival}]]
    }
  }
}
report_stage final $lines

if {$violations > 0 || $antennas > 0 || $open_supplies > 0} {
  puts "the final layout has $violations violations, $antennas antenna nets and $open_supplies open supply pins"
  exit 1
}
