# Clock balance of the compact top: the partitions' clock pins and the
# earlier clock's source, each by a chain of at most clock_delay_chain delay
# cells, every one the longest of clock_delay_cells that does not pass the
# target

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

# Grow the chain of cells named prefix, given a command that inserts a
# cell of a master and returns it, a command that measures the latency, the
# target and the parasitics estimate. Returns the cells added here
proc grow_chain {prefix insert measure target estimate tolerance} {
  set chain [llength [get_cells -quiet ${prefix}*]]
  set added 0
  set latency [{*}$measure]
  while {$latency < $target - $tolerance && $chain < $::clock_delay_chain} {
    set cells $::clock_delay_cells
    set inst [{*}$insert [lindex $cells 0]]
    estimate_parasitics $estimate
    set latency [{*}$measure]
    foreach master [lrange $cells 1 end] {
      if {$latency <= $target + $tolerance} break
      replace_cell $inst $master
      estimate_parasitics $estimate
      set latency [{*}$measure]
    }
    set_dont_touch $inst
    incr chain
    incr added
  }
  return [list $added $chain $latency]
}

proc insert_at_pin {pin prefix master} {
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $prefix -net_name ${prefix}_net
}

proc insert_at_source {net prefix master} {
  insert_buffer -buffer_cell $master -net $net -buffer_name $prefix -net_name ${prefix}_net
}

proc partition_latency {pin insertion} {
  expr {[pin_arrival $pin] + $insertion}
}

# Bring each partition's registers to the mean clock arrival of the top's
# registers, by the pin's arrival and the insertion delay of the
# partition's timing view, plus an allowance for what the top's tree gains
# from the estimate to the routed wires
proc balance_partitions {estimate {allowance 0.0}} {
  set top_mean [expr {[mean [register_latencies clk slow]] + $allowance}]
  set insertion [view_insertion rlu_quad]
  foreach quad [get_cells -filter "ref_name == rlu_quad" *] {
    set name [get_full_name $quad]
    set pin "$name/clk"
    lassign [grow_chain ${name}_clk_delay [list insert_at_pin $pin ${name}_clk_delay] \
      [list partition_latency $pin $insertion] $top_mean $estimate $::partition_balance_tolerance] added chain latency
    puts [format "%s: %d delay cells added, %d in its chain, registers at %.3f ns against the top's %.3f ns" \
      $name $added $chain $latency $top_mean]
  }
}

proc source_latency {name} {
  mean [register_latencies $name slow]
}

# Delay a clock at its source while its registers' mean latency is early
# against the target
proc balance_source {name target estimate} {
  set source [get_nets -of_objects [get_property [get_clocks $name] sources]]
  lassign [grow_chain ${name}_delay [list insert_at_source $source ${name}_delay] \
    [list source_latency $name] $target $estimate $::clock_balance_tolerance] added chain latency
  puts [format "clock %s: %d delay cells added, %d in its chain, mean latency %.3f ns against %.3f ns" \
    $name $added $chain $latency $target]
}
