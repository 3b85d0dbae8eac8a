# Useful skew at the link SRAM's read-data registers

# Clock each port's 32 read-data registers link_read_offset after the port's
# clock pin with delay buffers in front of their pins, because the SRAM's
# slow-corner access time leaves them no room at the 130 MHz grade

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins} {
  mean [lmap pin $pins {clock_arrival $pin}]
}

estimate_parasitics -placement
read_constraints
foreach {port pattern} {A u_link_sram.a_rdata* B u_link_sram.b_rdata*} {
  set macro_pin [get_pins u_link_sram.u_macro/${port}_CLK]
  set target [expr {[clock_arrival $macro_pin] + $link_read_offset}]
  set registers [get_cells -filter "is_sequential" $pattern]
  if {[llength $registers] != 32} {
    error "found [llength $registers] read-data registers of link SRAM port $port, not 32"
  }
  set clock_pins [lmap register $registers {get_pins [get_full_name $register]/CLK}]
  set delays 0
  set arrival [mean_arrival $clock_pins]
  while {$arrival < $target - $clock_balance_tolerance / 2 && $delays < 40} {
    # One buffer on each leaf net that reaches these registers, in front of
    # their pins only, so that other registers on the net keep their clock
    set nets [lsort -unique [lmap pin $clock_pins {get_full_name [get_nets -of_objects $pin]}]]
    foreach net $nets {
      set loads [lmap pin $clock_pins {
        if {[get_full_name [get_nets -of_objects $pin]] eq $net} {set pin} else continue
      }]
      set_dont_touch [insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads \
        -buffer_name link_${port}_read_delay -net_name link_${port}_read_net]
      incr delays
    }
    estimate_parasitics -placement
    set arrival [mean_arrival $clock_pins]
  }
  puts [format "link SRAM port %s: %d delay buffers, read-data registers at %.3f ns, clock pin at %.3f ns, offset %.3f ns" \
    $port $delays $arrival [clock_arrival $macro_pin] [expr {$arrival - [clock_arrival $macro_pin]}]]
  if {$arrival < $target - $clock_balance_tolerance} {
    error "link SRAM port $port read-data registers reach only [format %.3f $arrival] ns of [format %.3f $target]"
  }
}
