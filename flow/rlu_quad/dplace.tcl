# Spare-cell islands

# Place one island at the centroid of each listed unit's registers. Each
# island holds the same mix of gates and scan flops, every input tied low
# (a flop's reset high) through tie cells of at most eight loads, so that a
# metal-only change can take them. Spare flops keep their clock tied low,
# out of the clock tree and the scan chains
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scanner_group [$block findGroup scanner]
set spares 0
dict for {island patterns} $spare_islands {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "spare island $island: no register matches $patterns"
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]

  # Keep the scanner's island in the scanner region, at the point of the
  # region nearest to the centroid
  if {$island eq "scanner"} {
    set best {}
    foreach box [[$block findRegion scanner] getBoundaries] {
      set near_x [expr {min(max($x, [$box xMin] + 5 * $dbu), [$box xMax] - 5 * $dbu)}]
      set near_y [expr {min(max($y, [$box yMin] + 5 * $dbu), [$box yMax] - 5 * $dbu)}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $near_x $near_y]
      }
    }
    lassign $best distance x y
  }

  # Create the island's cells at its centre, for legalization to spread
  set members {}
  foreach {master_name copies} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    for {set k 0} {$k < $copies} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${island}_[llength $members]"]
      lappend members $inst
    }
  }

  # Tie the inputs, a new tie cell every eight loads
  set ties {low {} high {}}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set level [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "high" : "low"}]
      dict lappend ties $level $iterm
    }
  }
  foreach level {low high} {
    set master [[ord::get_db] findMaster [dict get $spare_ties $level]]
    set loads [dict get $ties $level]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set name "spare_${island}_[llength $members]"
      set tie [odb::dbInst_create $block $master $name]
      lappend members $tie
      set net [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $loads $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }
  foreach inst $members {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$island eq "scanner"} {
      $scanner_group addInst $inst
    }
  }
  incr spares [llength $members]
  puts [format "spare island %s: %d cells at (%.0f, %.0f) um, centroid of %d registers" \
    $island [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}
puts "spare cells: $spares"
global_connect
