# Flat timing of the top with the partitions' netlists and parasitics

# Libraries of one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Both levels' final netlists, linked flat
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rlu_top

# Parasitics of this corner, of the top and of each partition instance by
# its path
read_spef $::env(TOP_SPEF)
set instances {u_quad0 u_quad1 u_quad2 u_quad3}
foreach instance $instances {
  read_spef -path $instance $::env(QUAD_SPEF)
}

# Constraints of the top with the built clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Count loaded nets left without parasitics; an output pin with no net or
# with a net that nothing reads, such as an unused Q_N, needs none
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  set net [get_nets -quiet -of_objects $pin]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    puts "no parasitics: [string trim $line]"
    incr unannotated
  }
}

# Worst slack of the paths that start and end at registers or macros of
# either level. Port paths, from a register to an output too, are reported
# but not judged: their budgets count from the mean clock arrival of one
# level's own registers, which a flat session does not reproduce, so each
# level's sign-off judges them
proc worst_slack {args} {
  utl::teeStringBegin
  report_checks {*}$args -group_path_count 1 -format end -digits 3
  set text [utl::teeStringEnd]
  set worst 1e9
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set registers [all_registers -clock_pins]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set ends [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input"]]
set setup [worst_slack -path_delay max -from $registers -to $ends]
set hold [worst_slack -path_delay min -from $registers -to $ends]

# Clock arrival at the registers of each level, midway between the early
# and the late arrival of the rising edge of clk
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  utl::teeStringBegin
  report_arrival -digits 4 $pin
  set text [utl::teeStringEnd]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} continue
  set level [expr {[regexp {^(u_quad[0-9])/} [get_full_name $pin] -> instance] ? $instance : "top"}]
  dict lappend arrivals $level [expr {($early + $late) / 2.0}]
}
set means {}
dict for {level times} $arrivals {
  dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Insertion delay of each level, and the skew between the top's registers
# and each partition's, held to the 300 ps that sign-off allows registers
# on port paths around the mean
set top_mean [dict get $means top]
set level_skew 0.0
dict for {level mean} $means {
  set times [dict get $arrivals $level]
  puts [format "clock clk at %s: %d registers, mean %.3f ns, %.3f to %.3f ns" $level [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set level_skew [expr {max($level_skew, abs($mean - $top_mean))}]
}
set level_skew_limit 0.3

# Clock arrival at each partition's clock pin, which its timing view counts
# from
set pin_arrivals {}
foreach instance [lsort [dict keys [dict remove $means top]]] {
  utl::teeStringBegin
  report_arrival -digits 4 [get_pins $instance/clk]
  set text [utl::teeStringEnd]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    puts "FAIL no clock arrival at $instance/clk"
    exit 1
  }
  dict set pin_arrivals $instance [expr {($early + $late) / 2.0}]
  puts [format "clock clk at the clock pin of %s: %.3f ns" $instance [dict get $pin_arrivals $instance]]
}

# Latest arrival of the lookup request at each partition's pins, and of
# the grant at the loads of its lkq_ready pin inside, from the partition's
# mean register clock, as the partition's budgets count them
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    utl::redirectStringBegin
    report_arrival -digits 4 $pin
    set text [utl::redirectStringEnd]
    foreach {match late} [regexp -all -inline {\(clk \^\) [rf] -?[0-9.]+:(-?[0-9.]+)} $text] {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  return $latest
}
set lookup_pins {}
foreach instance [lsort [dict keys [dict remove $means top]]] {
  set request [latest_arrival [get_pins "$instance/lkq_valid $instance/lkq_id* $instance/lkq_tag*"]]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $instance/lkq_ready]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set ready [latest_arrival $loads]
  if {$request eq "" || $ready eq ""} {
    puts "FAIL no arrival at the lookup pins of $instance"
    exit 1
  }
  set mean [dict get $means $instance]
  dict set lookup_pins $instance [list [expr {$request - $mean}] [expr {$ready - $mean}]]
  puts [format "lookup pins of %s: request %.3f ns, grant %.3f ns after the mean clock" $instance \
    [expr {$request - $mean}] [expr {$ready - $mean}]]
}

# Worst one-cycle request path from each partition's request pins to the
# level-0 copies' address and enable pins, through the arbiter and crossbar,
# in function mode; scan shift holds the request registers
set request_slacks {}
if {$::env(MODE) eq "func"} {
  set level0_inputs [lmap pin [get_pins -quiet u_lookup.u_lane*.u_level0.u_macro/A_*] {
    if {[get_property $pin direction] eq "input" && ![string match *CLK [get_full_name $pin]]} {set pin} else continue
  }]
  if {![llength $level0_inputs]} {
    puts "FAIL flat timing: no level-0 SRAM input pins found"
    exit 1
  }
  foreach instance [lsort [dict keys [dict remove $means top]]] {
    utl::redirectStringBegin
    report_checks -path_delay max -through [get_pins "$instance/lkq_valid $instance/lkq_id* $instance/lkq_tag*"] \
      -to $level0_inputs -digits 3
    set text [utl::redirectStringEnd]
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      puts "FAIL flat timing: no request path from $instance to the level-0 SRAMs"
      exit 1
    }
    dict set request_slacks $instance $slack
    puts [format "request path of %s to the level-0 address: slack %.3f ns" $instance $slack]
  }
}

# Write the reports: worst paths, port paths, and the request loop of the
# nearest and the farthest partition
set report $::env(OUT_REPORT)
report_checks -path_delay max -from $registers -group_path_count 10 -digits 3 > $report.setup
report_checks -path_delay min -from $registers -group_path_count 10 -digits 3 > $report.hold
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 3 > $report.ports
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 3 >> $report.ports
foreach instance {u_quad0 u_quad3} {
  report_checks -path_delay max -through [get_pins $instance/lkq_valid] -digits 3 >> $report.request
  report_checks -path_delay max -through [get_pins $instance/lkq_ready] -digits 3 >> $report.request
}

# Report the dequeue and discard ports of the two middle partitions, whose
# wires cross the spine; these are port paths, judged by each level's sign-off
file delete $report.spine
foreach instance {u_quad1 u_quad2} {
  foreach group {deq_* dsc_*} {
    foreach delay {max min} {
      report_checks -path_delay $delay -through [get_pins $instance/$group] -digits 3 >> $report.spine
    }
  }
}

# Report hold into the link SRAMs' data and address pins, the pins with the
# largest hold requirement in the partition
set link_pins [get_pins -quiet {u_quad*/u_link_sram.u_macro/?_DIN* u_quad*/u_link_sram.u_macro/?_ADDR*}]
if {[llength $link_pins] == 0} {
  puts "FAIL flat timing: no link SRAM data or address pins found"
  exit 1
}
report_checks -path_delay min -to $link_pins -group_path_count 4 -digits 3 > $report.link_hold
set out [open $report w]
puts $out [format "mode %s corner %s" $::env(MODE) $::env(CORNER)]
puts $out [format "setup_wns %.3f" $setup]
puts $out [format "hold_wns %.3f" $hold]
puts $out [format "setup_wns_with_ports %.3f" [worst_slack -path_delay max]]
puts $out [format "hold_wns_with_ports %.3f" [worst_slack -path_delay min]]
puts $out [format "unannotated_nets %d" $unannotated]
dict for {level mean} $means {
  puts $out [format "clock_mean_%s %.3f" $level $mean]
}
dict for {instance arrival} $pin_arrivals {
  puts $out [format "clock_pin_%s %.3f" $instance $arrival]
}
dict for {instance times} $lookup_pins {
  puts $out [format "request_pin_%s %.3f" $instance [lindex $times 0]]
  puts $out [format "grant_pin_%s %.3f" $instance [lindex $times 1]]
}
dict for {instance slack} $request_slacks {
  puts $out [format "request_level0_slack_%s %.3f" $instance $slack]
}
puts $out [format "level_skew %.3f" $level_skew]
close $out
puts [exec cat $report]

# Fail on a negative slack or on nets left without parasitics
if {$setup < 0 || $hold < 0 || $unannotated > 0 || $level_skew > $level_skew_limit} {
  puts "FAIL flat timing, $::env(MODE) mode, $::env(CORNER) corner: setup $setup ns, hold $hold ns, $unannotated nets without parasitics, skew between levels $level_skew ns"
  exit 1
}
puts [format "PASS flat timing, %s mode, %s corner: setup %.3f ns, hold %.3f ns, skew between levels %.3f ns" \
  $::env(MODE) $::env(CORNER) $setup $hold $level_skew]
