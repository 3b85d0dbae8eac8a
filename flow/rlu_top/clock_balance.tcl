# Clock balance of the partitions and axi_clk

proc view_insertion {master} {
  foreach path $::env(LIB_FILES) {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "cell \\(\"?$master\"?\\)" $text]} continue
    set values {}
    foreach type {min max} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
      if {![regexp $pattern $text -> value]} {
        error "no ${type}_clock_tree_path of $master in $path"
      }
      lappend values $value
    }
    return [mean $values]
  }
  error "no timing view of $master in LIB_FILES"
}

proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Put delay buffers in front of each partition's clock pin, one at a time,
# while the pin's arrival plus the insertion delay of the partition's
# timing view is early against the mean of the top's clk registers
proc balance_partitions {estimate} {
  set top_mean [mean [register_latencies clk slow]]
  set insertion [view_insertion rlu_quad]
  foreach quad [get_cells -filter "ref_name == rlu_quad" *] {
    set name [get_full_name $quad]
    set pin "$name/clk"
    set arrival [pin_arrival $pin]
    set delays 0
    while {$arrival + $insertion < $top_mean - $::clock_balance_tolerance && $delays < 20} {
      set_dont_touch [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $pin] \
        -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay_net]
      estimate_parasitics $estimate
      set arrival [pin_arrival $pin]
      incr delays
    }
    puts [format "%s: %d delay buffers, clock pin at %.3f ns, registers at %.3f ns against the top's %.3f ns" \
      $name $delays $arrival [expr {$arrival + $insertion}] $top_mean]
  }
}

# Delay axi_clk at its source, one buffer at a time, while its registers'
# mean latency is early against clk's
proc balance_axi_clock {estimate} {
  set target [mean [register_latencies clk slow]]
  set source [get_nets -of_objects [get_property [get_clocks axi_clk] sources]]
  set latency [mean [register_latencies axi_clk slow]]
  set delays 0
  while {$latency < $target - $::clock_balance_tolerance && $delays < 40} {
    set_dont_touch [insert_buffer -buffer_cell $::clock_delay_cell -net $source \
      -buffer_name axi_clk_delay -net_name axi_clk_delay_net]
    estimate_parasitics $estimate
    set latency [mean [register_latencies axi_clk slow]]
    incr delays
  }
  puts [format "clock axi_clk: %d more delay buffers, mean latency %.3f ns against %.3f ns" $delays $latency $target]
}
