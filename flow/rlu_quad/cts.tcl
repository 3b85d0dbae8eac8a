# Useful skew at the link SRAM's read-data registers
#
# The link SRAM's access time at the slow corner leaves the registers that
# take its read data no room at the 130 MHz grade when they are clocked
# with the SRAM's clock pins or before them. Each port's 32 read-data
# registers take the macro's output and nothing else, so their clock can
# come later by link_read_offset after the port's clock pin: delay buffers
# go in front of their clock pins, one leaf net at a time, until the
# registers' mean arrival is there. The registers that they feed see the
# offset as a shorter cycle, which the repairs after this step close. No
# port register is among them, so the port registers stay at the mean
# arrival that the port budgets count from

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
