# Placed timing report

source flow/scripts/common.tcl
load_checkpoint
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# Worst paths, slack and size
set report $::env(OUT_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report.paths
report_checks -path_delay max -group_path_count 30 -format end -digits 3 > $report.ends
report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out [format "wns %.3f" [sta::worst_slack -max]]
puts $out [format "tns %.3f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns %.3f" [sta::worst_slack -min]]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "macro_area_um2 %.0f" $macro_area]
puts $out [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $out
puts [exec cat $report]
