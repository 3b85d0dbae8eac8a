# Floorplan and scan checks of a placed level

source flow/scripts/common.tcl
set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Placed design from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]

# Utilization of cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {[info exists core_utilization]} {
  verdict [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
    [format "utilization %.3f, target %.2f within %.2f" $utilization $core_utilization $utilization_tolerance]
} else {
  puts [format "NOTE utilization %.3f; the outline, not a utilization, is this level's target" $utilization]
}

# Outline ratio of the die
set die_box [$block getDieArea]
set ratio [expr {double(max([$die_box dx], [$die_box dy])) / min([$die_box dx], [$die_box dy])}]
verdict [expr {abs($ratio - $outline_ratio) <= 0.002}] [format "outline %.2f x %.2f um, ratio %.4f, target %.2f" \
  [expr {[$die_box dx] / double($dbu)}] [expr {[$die_box dy] / double($dbu)}] $ratio $outline_ratio]

# Plain channels between hardened blocks stacked in a column
set blocks [lmap inst $macros {if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {set inst} else continue}]
set blocks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $blocks]
foreach upper [lrange $blocks 0 end-1] lower [lrange $blocks 1 end] {
  set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
  verdict [expr {$gap >= 0 && $gap <= $channel}] [format "channel %.2f um between %s and %s, at most %.1f um" \
    $gap [$upper getName] [$lower getName] $channel]
}

# Keep-outs: no cell within the halo of an SRAM, nor on a placement
# blockage (the halos and channels that the floorplan keeps free)
set halo [expr {round($macro_halo * $dbu) - 1}]
set cells [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} {$inst getBBox} else continue}]
proc cells_inside {cells x1 y1 x2 y2} {
  set inside 0
  foreach cell $cells {
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr inside
    }
  }
  return $inside
}
foreach macro $macros {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]
  set inside [cells_inside $cells [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  verdict [expr {$inside == 0}] "keep-out of $macro_halo um around [$macro getName]: $inside cells inside"
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  incr blocked [cells_inside $cells [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]
}
verdict [expr {$blocked == 0}] "placement blockages ([llength [$block getBlockages]]): $blocked cells on them"

# Scanner region: its box under the timestamp SRAM as the floorplan derives
# it, and every cell that serves only the scanner placed inside it
if {[info exists scanner_patterns]} {
  set region [$block findRegion scanner]
  set group [$block findGroup scanner]
  verdict [expr {$region ne "NULL" && $group ne "NULL"}] "scanner region and group present"
  if {$region ne "NULL" && $group ne "NULL"} {
    set stamp [macro_of $scanner_macro]
    lassign [macro_box $stamp] stamp_left stamp_bottom stamp_right
    set boxes [lmap box [$region getBoundaries] {
      list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }]
    set boxes [lsort -real -index 0 $boxes]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set core_top [expr {[$core yMax] / double($dbu)}]
    set region_top [snap_row [expr {$stamp_bottom - $macro_halo}]]
    set notch_left [snap_site [expr {$stamp_right + $macro_halo + $site_width - 0.001}]]
    set expected [list [list $core_left {} [snap_site [expr {$stamp_right + $macro_halo}]] $region_top] \
      [list $notch_left $region_top [expr {$notch_left + $scanner_notch_width}] $core_top]]
    set shaped [expr {[llength $boxes] == 2}]
    foreach box $boxes want $expected {
      foreach value $box wanted $want {
        if {$wanted ne "" && ($value eq "" || abs($value - $wanted) > 0.01)} {
          set shaped 0
        }
      }
    }
    verdict $shaped "scanner region [join [lmap box $boxes {format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$box}] " and "] um,\
 under the timestamp SRAM from the core's west edge and in a strip of the notch [format %.2f $scanner_notch_width] um wide"
    set region_area 0.0
    foreach box $boxes {
      lassign $box left bottom right top
      set region_area [expr {$region_area + ($right - $left) * ($top - $bottom)}]
    }
    set members [$group getInsts]
    set area 0.0
    set outside {}
    foreach inst $members {
      set cell [$inst getBBox]
      set area [expr {$area + double([$cell dx]) * [$cell dy] / $dbu / $dbu}]
      set inside 0
      foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
        if {[$cell xMin] >= $left && [$cell xMax] <= $right && [$cell yMin] >= $bottom && [$cell yMax] <= $top} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside [$inst getName]
      }
    }
    verdict [expr {[llength $members] > 0 && ![llength $outside]}] \
      "[llength $members] cells of the scanner group inside its region, [llength $outside] outside [lrange $outside 0 2]"
    set named {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [$inst getGroup] eq $group} continue
      foreach pattern $scanner_patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend named [$inst getName]
        }
      }
    }
    verdict [expr {![llength $named]}] "every register of $scanner_patterns in the scanner group, [llength $named] not [lrange $named 0 2]"
    set left_out [lmap inst [scanner_joiners $block $group $stamp] {$inst getName}]
    verdict [expr {![llength $left_out]}] \
      "every gate between the group's cells in the group, [llength $left_out] not [lrange $left_out 0 2]"
    set usage [expr {$area / $region_area}]
    verdict [expr {$usage >= $scanner_utilization - 0.1 && $usage <= $scanner_utilization + 0.05}] \
      [format "scanner region utilization %.3f, planned %.2f" $usage $scanner_utilization]
  }
}

# Spare cells: each island's full mix, inputs on tie cells alone, placed
# near the registers of the units that it serves
if {[info exists spare_islands]} {
  set per_island [tcl::mathop::+ {*}[dict values $spare_mix]]
  dict for {island patterns} $spare_islands {
    set found {}
    set loose {}
    foreach inst [$block getInsts] {
      if {![string match "spare_${island}_*" [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $master]} continue
      dict incr found $master
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set mix_ok 1
    foreach {master copies} $spare_mix {
      if {![dict exists $found $master] || [dict get $found $master] != $copies} {
        set mix_ok 0
      }
    }
    verdict [expr {$mix_ok && [tcl::mathop::+ 0 {*}[dict values $found]] == $per_island}] \
      "spare island $island holds its mix of $per_island cells: $found"
    verdict [expr {![llength $loose]}] "spare island $island has every input on a tie cell [lrange $loose 0 2]"
  }
}

# Macro pins facing the logic: the edge that holds the signal pins must
# face the middle of the core
foreach macro $macros {
  set master [$macro getMaster]
  set pins_box [odb::Rect]
  $pins_box mergeInit
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    $pins_box merge [$mterm getBBox]
  }
  set transform [odb::dbTransform]
  $transform setOrient [$macro getOrient]
  $transform apply $pins_box
  set shape [odb::Rect 0 0 [$master getWidth] [$master getHeight]]
  $transform apply $shape
  set middle_x [expr {([$pins_box xMin] + [$pins_box xMax]) / 2.0 - ([$shape xMin] + [$shape xMax]) / 2.0}]
  set middle_y [expr {([$pins_box yMin] + [$pins_box yMax]) / 2.0 - ([$shape yMin] + [$shape yMax]) / 2.0}]
  set box [$macro getBBox]
  set toward_x [expr {([$core xMin] + [$core xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
  set toward_y [expr {([$core yMin] + [$core yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($middle_y) >= abs($middle_x)} {
    set facing [expr {$middle_y < 0 ? "south" : "north"}]
    set ok [expr {$middle_y * $toward_y > 0}]
  } else {
    set facing [expr {$middle_x < 0 ? "west" : "east"}]
    set ok [expr {$middle_x * $toward_x > 0}]
  }
  verdict $ok "[$macro getName] ([$macro getOrient]) has its pins on the $facing edge, facing the logic"
}

# Pin sides by interface group, east and west groups in their order from
# south to north
set die [$block getDieArea]
set previous_top {}
foreach {edge patterns} $pin_groups {
  set wrong {}
  set low {}
  set high {}
  foreach name [pins_matching $patterns] {
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set side [expr {[$pin_box xMin] <= [$die xMin] ? "west" : [$pin_box xMax] >= [$die xMax] ? "east" :
                    [$pin_box yMin] <= [$die yMin] ? "south" : [$pin_box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne $edge} {
      lappend wrong $name
    }
    set along [expr {$edge in {east west} ? [$pin_box yMin] : [$pin_box xMin]}]
    lappend low $along
    lappend high $along
  }
  verdict [expr {![llength $wrong]}] "pins $patterns on the $edge edge [lrange $wrong 0 4]"
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  if {[dict exists $previous_top $edge]} {
    verdict [expr {$low > [dict get $previous_top $edge]}] "pins $patterns after the group before them on the $edge edge"
  }
  dict set previous_top $edge $high
}

# Signals on Metal1 to Metal5 only
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
verdict [expr {[lindex $signal_layers 0] eq "Metal1" && [lindex $signal_layers end] eq "Metal5"}] "signal layers $signal_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] "signal pins on [join $signal_layers " to "] [lrange $high_pins 0 4]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires on [join $signal_layers " to "]: $high_wires above"

# Scan chains: trace each from scan_in through the scan data pins to
# scan_out, across the buffers that repair put in, and hold it to its
# clock, length and end
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      set inputs [lmap input [$inst getITerms] {if {[$input isInputSignal]} {set input} else continue}]
      set outputs [lmap output [$inst getITerms] {if {[$output isOutputSignal]} {set output} else continue}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {none ""}
}

set on_chains 0
dict for {clock ports} $scan_chains {
  foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    lassign [next_in_chain $net] kind next
    while {$kind eq "flop" && $length <= 100000} {
      incr length
      set last $next
      lappend clocks [clock_port $next]
      lassign [next_in_chain [[$next findITerm Q] getNet]] kind next
    }
    incr on_chains $length
    set clocks [lsort -unique $clocks]
    verdict [expr {$next eq "scan_out\[$port\]"}] "chain $port runs from scan_in\[$port\] to $next"
    verdict [expr {$length > 0 && $length <= $scan_max_length}] "chain $port holds $length flops, at most $scan_max_length"
    verdict [expr {$clocks eq [list $clock]}] "chain $port on clock $clock alone: $clocks"
    verdict [expr {$last ne "" && ![first_stage $last]}] "chain $port ends on [expr {$last eq "" ? "nothing" : [$last getName]}], no synchronizer's first stage"
    dict lappend lengths $clock $length
  }
}
# Spare flops, whose clock is tied low, stand apart from the chains
set flops [llength [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {set inst} else continue
}]]
set spare_flops [llength [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]]} {set inst} else continue
}]]
set plain [llength [lmap inst [$block getInsts] {if {[dict exists $scan_swap [[$inst getMaster] getName]]} {set inst} else continue}]]
verdict [expr {$on_chains == $flops && $plain == 0}] \
  "every flop on a chain: $on_chains of $flops scan flops, $plain plain flops, $spare_flops spare flops apart"
dict for {clock counts} $lengths {
  verdict [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= [llength $counts]}] "chains of $clock balanced: $counts"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all floorplan and scan checks passed"
