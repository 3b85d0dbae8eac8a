# ECO timing

source flow/scripts/common.tcl
source flow/scripts/eco_common.tcl
load_corners
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Keep the routed layout as it is unless a repair follows, since
# extraction drops the router's patches. Time each corner on its own
# parasitics, as the final stage and the sign-off do
save_checkpoint
source flow/scripts/spef_corners.tcl
lef_via_resistance
set parasitics [file rootname $::env(OUT_DB)].parasitics_
read_corner_parasitics $parasitics
read_constraints

# Cells of the patch
set file [open $::env(ECO_CELLS)]
set patch {}
foreach name [split [string trim [read $file]] \n] {
  dict set patch $name 1
}
close $file

# Worst slack of the paths that start, end or pass at a cell of the patch
proc patch_slack {min_max corner} {
  set starts {}
  set ends {}
  set through {}
  foreach name [dict keys $::patch] {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      if {[$inst findITerm SCD] eq "NULL"} {
        lappend through $pin
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend starts $pin
      } elseif {[$iterm isInputSignal]} {
        lappend ends $pin
      }
    }
  }
  set worst 1e30
  foreach {option pins} [list -from $starts -to $ends -through $through] {
    if {![llength $pins]} continue
    foreach path [find_timing_paths $option $pins -path_delay $min_max -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc patch_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_$corner [patch_slack max $corner]
    dict set figures hold_$corner [patch_slack min $corner]
  }
  return $figures
}

# Pins over their slew, load or fanout limits, of which the frozen layout
# has none
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

set figures [patch_figures]
dict for {name value} $figures {
  puts [format "patch %s %.3f" $name $value]
}
puts "pins over limits: [limit_violations]"

# Repair the patch's paths on the nets that its cells drive. Every frozen
# cell, and every net that no cell of the patch drives, is held as it is,
# so that repair buffers stand beside the patch's cells and not by a far
# frozen driver, and every added cell stays near the timestamp SRAM. The
# repair runs even when nothing is over a limit, and keeps 15% of each slew
# limit in hand
set eco_slew_margin 15
set repaired 0
set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $patch [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $patch [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}
set before [net_snapshot]
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}

repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
hold_margins 1
repair_timing -hold -hold_margin $hold_margin
hold_margins 0
foreach object $frozen {
  $object setDoNotTouch 0
}

# Legalize the repair's cells with every other cell locked, and route
set free {}
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]]} {
    dict set free [$inst getName] 1
    incr repaired
  }
}
set locked [lock_cells $free]

# Let only the repair's own cells join the scanner group. A frozen cell
# outside the region that now serves only its members stays where it is,
# locked, and would fail the region check
set group [$block findGroup scanner]
set joined 0
foreach inst [scanner_joiners $block $group [macro_of $scanner_macro]] {
  if {[dict exists $free [$inst getName]]} {
    $group addInst $inst
    incr joined
  }
}
puts "scanner group: $joined repair cells joined"
detailed_placement
unlock_cells $locked
check_placement -verbose
lassign [route_edit [changed_nets $before]] violations antennas diodes
if {$violations > 0 || $antennas > 0} {
  puts "routing left $violations violations and $antennas antenna nets"
  exit 1
}
save_checkpoint

# Time the repaired layout
read_corner_parasitics $parasitics
read_constraints
set figures [patch_figures]
dict for {name value} $figures {
  puts [format "patch %s %.3f after repair" $name $value]
}
puts "pins over limits after repair: [limit_violations]"

set lines [list "repair_cells $repaired" "limit_violations [limit_violations]"]
dict for {name value} $figures {
  lappend lines [format "patch_%s %.3f" $name $value]
}
report_stage timing $lines

if {min([dict get $figures hold_slow], [dict get $figures hold_fast], [dict get $figures setup_slow],
        [dict get $figures setup_fast]) < 0 || [limit_violations] > 0} {
  puts "the patch misses timing or leaves pins over their limits"
  exit 1
}
