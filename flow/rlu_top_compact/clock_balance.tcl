# Clock balance of the compact top

# Each partition's clock pin and axi_clk's source take a chain of at most
# clock_delay_chain delay cells. Each cell is the one of clock_delay_cells
# that leaves the smaller error at the worse corner, because the delay
# cells and the top's tree speed up by different shares from the slow to
# the fast corner

proc view_insertion {master corner} {
  set files [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach path $files {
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
  error "no timing view of $master for the $corner corner"
}

proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Latency less target at each corner, and the larger of the two errors
proc corner_errors {measure targets} {
  lmap corner {slow fast} target $targets {
    expr {[{*}$measure $corner] - $target}
  }
}

proc worst_error {errors} {
  tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}

# Take an inserted cell out again, its loads back on its input net
proc remove_delay_cell {inst} {
  set block [ord::get_db_block]
  set cell [$block findInst [get_full_name $inst]]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $cell} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Grow the chain of cells named prefix, given a command that inserts a cell
# of a master and returns it, a command that measures the latency at a
# corner, the targets at the slow and the fast corner and the parasitics
# estimate. A cell goes in while a corner is early by more than the
# tolerance and the chain is short of its limit, and stays only if it
# makes the worse corner's error smaller
proc grow_chain {prefix insert measure targets estimate tolerance} {
  set chain [llength [get_cells -quiet ${prefix}*]]
  set added 0
  set errors [corner_errors $measure $targets]
  while {[tcl::mathfunc::min {*}$errors] < -$tolerance && $chain < $::clock_delay_chain} {
    set inst [{*}$insert [lindex $::clock_delay_cells 0]]
    set best {}
    foreach master $::clock_delay_cells {
      if {$master ne [lindex $::clock_delay_cells 0]} {
        replace_cell $inst $master
      }
      estimate_parasitics $estimate
      set trial [corner_errors $measure $targets]
      if {![llength $best] || [worst_error $trial] < [lindex $best 0]} {
        set best [list [worst_error $trial] $master $trial]
      }
    }
    lassign $best score master trial
    if {$score >= [worst_error $errors]} {
      remove_delay_cell $inst
      estimate_parasitics $estimate
      break
    }
    replace_cell $inst $master
    estimate_parasitics $estimate
    set errors [corner_errors $measure $targets]
    set_dont_touch $inst
    incr chain
    incr added
  }
  return [list $added $chain $errors]
}

proc insert_at_pin {pin prefix master} {
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $prefix -net_name ${prefix}_net
}

proc insert_at_source {net prefix master} {
  insert_buffer -buffer_cell $master -net $net -buffer_name $prefix -net_name ${prefix}_net
}

proc partition_latency {pin insertions corner} {
  expr {[pin_arrival $pin $corner] + [dict get $insertions $corner]}
}

proc register_mean {name corner} {
  mean [register_latencies $name $corner]
}

# Targets at both corners: the mean latency of clk's registers at the top,
# plus what the routed wires will add to it
proc clock_targets {allowance} {
  lmap corner {slow fast} extra $allowance {
    expr {[register_mean clk $corner] + $extra}
  }
}

# Stop the flow where a full chain leaves a corner early by more than the
# skew that the levels may have. The top's wires are estimated with the
# nominal capacitance at both corners, while the partitions' views take each
# corner's own, so at the fast corner the estimate shows the partitions
# earlier than the routed layout does. In run 030 the estimate left u_quad0
# 0.068 ns early with a full chain, and flat timing found the levels 0.080 ns
# apart at the fast corner
proc report_chain {name added chain errors} {
  puts [format "%s: %d delay cells added, %d in its chain, %+.3f ns slow and %+.3f ns fast against its target" \
    $name $added $chain {*}$errors]
  if {$chain >= $::clock_delay_chain && [tcl::mathfunc::min {*}$errors] < -0.10} {
    error "$name is still early with $chain delay cells in its chain"
  }
}

# Bring each partition's registers, by its pin's arrival and the insertion
# delay of its timing view, to the top's clk registers
proc balance_partitions {estimate {allowance {0.0 0.0}}} {
  set targets [clock_targets $allowance]
  set insertions [dict create slow [view_insertion rlu_quad slow] fast [view_insertion rlu_quad fast]]
  foreach quad [get_cells -filter "ref_name == rlu_quad" *] {
    set name [get_full_name $quad]
    set pin "$name/clk"
    lassign [grow_chain ${name}_clk_delay [list insert_at_pin $pin ${name}_clk_delay] \
      [list partition_latency $pin $insertions] $targets $estimate $::partition_balance_tolerance] added chain errors
    report_chain $name $added $chain $errors
  }
}

# Delay a clock at its source while its registers are early against clk's.
# The tree stage names the latest clock's slow mean as the target, and the
# targets here are clk's at both corners
proc balance_source {name target estimate {allowance {0.0 0.0}}} {
  if {$name eq "clk"} {
    return
  }
  set targets [clock_targets $allowance]
  set source [get_nets -of_objects [get_property [get_clocks $name] sources]]
  lassign [grow_chain ${name}_delay [list insert_at_source $source ${name}_delay] \
    [list register_mean $name] $targets $estimate $::clock_balance_tolerance] added chain errors
  report_chain "clock $name" $added $chain $errors
}
