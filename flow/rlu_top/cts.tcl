# Partition clock pins

# Bring each partition's registers to the mean clock arrival of the top's
# registers. The tree builder can hang one partition's clock pin on a
# shorter branch than the others (u_quad2 at 0.83 ns against 1.25 ns for
# the rest), which flat timing then shows as skew between the levels. Put
# delay buffers in front of the pin, one at a time, while the pin's
# arrival plus the insertion delay of the partition's timing view is early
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

set top_mean [mean [register_latencies clk slow]]
foreach quad [get_cells -filter "ref_name == rlu_quad" *] {
  set name [get_full_name $quad]
  set insertion [view_insertion rlu_quad]
  set pin "$name/clk"
  set arrival [pin_arrival $pin]
  set delays 0
  while {$arrival + $insertion < $top_mean - $clock_balance_tolerance && $delays < 20} {
    set_dont_touch [insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $pin] \
      -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay_net]
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    incr delays
  }
  puts [format "%s: %d delay buffers, clock pin at %.3f ns, registers at %.3f ns against the top's %.3f ns" \
    $name $delays $arrival [expr {$arrival + $insertion}] $top_mean]
}
