# Constraint facts of a level

# A fact is one clock, port delay, uncertainty, case, load, driver or
# derate, keyed by its objects, with its value; exceptions are counted
namespace eval facts {
  variable facts {}
}

# Names of objects, which the timer gives as handles and a written file as
# plain names
proc facts::names {objects} {
  set found {}
  foreach object $objects {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      lappend found [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    } else {
      lappend found $object
    }
  }
  return $found
}

# Split the words of a command into options and positional words
proc facts::parse {words keys} {
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $keys} {
      incr index
      dict set options $word [lindex $words $index]
    } elseif {[regexp {^-[a-z_]+$} $word]} {
      dict set options $word 1
    } else {
      lappend positional $word
    }
  }
  list $options $positional
}

proc facts::number {value} {
  if {![string is double -strict $value]} {
    error "'$value' is not a number"
  }
  expr {double($value)}
}

proc facts::note {key value} {
  dict set ::facts::facts $key $value
}

# Sides of a min and max pair: both unless one is named
proc facts::sides {options first second} {
  set named [lmap side [list $first $second] {
    if {[dict exists $options -$side]} {set side} else continue
  }]
  expr {[llength $named] ? $named : [list $first $second]}
}

# Record one constraint command
proc facts::record {command words} {
  switch $command {
    create_clock {
      lassign [parse $words {-name -period -waveform}] options positional
      set name [expr {[dict exists $options -name] ? [dict get $options -name] : [lindex [names [lindex $positional 0]] 0]}]
      note "clock $name" [number [dict get $options -period]]
    }
    set_input_delay - set_output_delay {
      lassign [parse $words {-clock -reference_pin}] options positional
      lassign $positional delay objects
      set clock [names [dict get $options -clock]]
      set reference [expr {[dict exists $options -reference_pin] ? [names [dict get $options -reference_pin]] : "-"}]
      foreach port [names $objects] {
        foreach side [sides $options min max] {
          note "$command $port $clock $side $reference" [number $delay]
        }
      }
    }
    set_clock_uncertainty {
      lassign [parse $words {-from -to -rise_from -rise_to -fall_from -fall_to}] options positional
      lassign $positional value objects
      foreach clock [names $objects] {
        foreach side [sides $options setup hold] {
          note "uncertainty $clock $side" [number $value]
        }
      }
    }
    set_case_analysis {
      lassign $words value objects
      foreach pin [names $objects] {
        note "case $pin" $value
      }
    }
    set_load {
      lassign [parse $words {-corner}] options positional
      lassign $positional value objects
      foreach port [names $objects] {
        note "load $port" [number $value]
      }
    }
    set_driving_cell {
      set keys {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by}
      lassign [parse $words $keys] options positional
      foreach port [names [lindex $positional 0]] {
        note "driving_cell $port" [dict get $options -lib_cell]/[dict get $options -pin]
      }
    }
    set_timing_derate {
      lassign [parse $words {}] options positional
      set types [lmap type {cell_delay cell_check net_delay} {
        if {[dict exists $options -$type]} {set type} else continue
      }]
      if {![llength $types]} {
        set types {cell_delay net_delay}
      }
      foreach side [sides $options early late] {
        foreach type $types {
          note "derate $side $type" [number [lindex $positional 0]]
        }
      }
    }
    set_propagated_clock {
      foreach clock [names [lindex $words 0]] {
        note "propagated $clock" 1
      }
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path - set_clock_groups - set_disable_timing {
      dict incr ::facts::facts "exception $command"
    }
    default {
      dict incr ::facts::facts "other $command"
    }
  }
}

# Commands whose facts are recorded, and the other commands of SDC, which
# are counted
set ::facts::commands {
  create_clock set_input_delay set_output_delay set_clock_uncertainty set_case_analysis set_load
  set_driving_cell set_timing_derate set_propagated_clock set_false_path set_max_delay set_min_delay
  set_multicycle_path set_clock_groups set_disable_timing
}
set ::facts::other_commands {
  create_generated_clock set_clock_latency set_clock_transition set_clock_sense set_sense
  set_clock_gating_check set_data_check set_ideal_network set_ideal_latency set_ideal_transition
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_fanout_load
  set_port_fanout_number set_resistance set_logic_zero set_logic_one set_logic_dc set_max_time_borrow
  set_min_pulse_width set_max_area set_units set_operating_conditions set_wire_load_model
  set_wire_load_mode group_path
}

# Record every constraint command that the timer runs from here on
proc facts::wrap {} {
  foreach command [concat $::facts::commands $::facts::other_commands] {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::facts::real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      facts::record COMMAND $args
      uplevel 1 [list ::facts::real_COMMAND {*}$args]
    }]
  }
}

# Facts of a written constraint file, read in an interpreter that knows
# only the commands of SDC: a variable, a procedure or a sourced file there
# is an error
proc facts::read_file {file} {
  set ::facts::facts {}
  set reader [interp create]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command [concat $::facts::commands $::facts::other_commands] {
    $reader alias $command facts::record_words $command
  }
  foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs all_clocks} {
    $reader alias $command facts::patterns
  }
  $reader alias list concat
  $reader alias current_design concat
  set channel [open $file]
  set text [read $channel]
  close $channel
  set status [catch {$reader eval $text} message]
  interp delete $reader
  if {$status} {
    error $message
  }
  return $::facts::facts
}

proc facts::record_words {command args} {
  record $command $args
}

proc facts::patterns {args} {
  lindex [parse $args {-of_objects -filter}] 1
}

# Worst setup and hold slack through every port, and of the level at each
# corner, which any change of a port delay, clock or exception moves
proc facts::slacks {} {
  set figures {}
  foreach port [concat [all_inputs] [all_outputs]] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack ne "" && abs($slack) < 1e20} {
        dict set figures "slack_$side [get_full_name $port]" $slack
      }
    }
  }
  foreach corner {slow fast} {
    dict set figures "worst setup $corner" [sta::worst_slack -max -corner $corner]
    dict set figures "worst hold $corner" [sta::worst_slack -min -corner $corner]
  }
  return $figures
}

# Differences between two sets of facts, at most a few of each kind
proc facts::compare {expected found what} {
  set missing [lmap key [dict keys $expected] {if {![dict exists $found $key]} {set key} else continue}]
  set extra [lmap key [dict keys $found] {if {![dict exists $expected $key]} {set key} else continue}]
  set changed {}
  dict for {key value} $expected {
    if {![dict exists $found $key]} continue
    set other [dict get $found $key]
    if {[string is double -strict $value] && [string is double -strict $other]} {
      if {abs($value - $other) > 0.0005} {
        lappend changed "$key: $value, now $other"
      }
    } elseif {$value ne $other} {
      lappend changed "$key: $value, now $other"
    }
  }
  set failures {}
  foreach {label list} [list "missing $what" $missing "extra $what" $extra "changed $what" $changed] {
    if {[llength $list]} {
      lappend failures "[llength $list] $label, such as [join [lrange $list 0 2] {; }]"
    }
  }
  return $failures
}

# Count facts by kind, for the report
proc facts::summary {facts} {
  set counts {}
  dict for {key value} $facts {
    set kind [lindex $key 0]
    dict incr counts $kind [expr {$kind in {exception other} ? $value : 1}]
  }
  return $counts
}
