# ECO edit of the routed partition

source flow/scripts/common.tcl
source flow/scripts/eco_common.tcl
load_checkpoint
set block [ord::get_db_block]
set before [net_snapshot]

# Apply the functional patch
source $::env(ECO_PATCH)
puts "patch: [llength $eco_changed_points] changed points, [llength $eco_added_cells] cells added,\
  [llength $eco_removed_cells] removed"
set added {}
set free {}
foreach name $eco_added_cells {
  lappend added [$block findInst $name]
  dict set free $name 1
}

# Place each new cell at the centroid of the placed pins of its nets. The
# clock, reset and scan pins of a register, clock nets and nets of more
# than 16 pins count by their driver alone, and only for a cell that has
# no other net to go by: they join trees that follow the cell later. A
# cell that sees only new cells waits for them
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_ends {iterm wide} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set tree [expr {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}}]
  set ends {}
  set driver {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$other isPlaced]} continue
    lappend ends [center $other]
    if {[$iterm isOutputSignal]} {
      set driver [list [center $other]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set end [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ends $end
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $end]
    }
  }
  if {!$tree && [llength [$net getITerms]] <= 16 && [$net getSigType] ne "CLOCK"} {
    return $ends
  }
  expr {$wide ? $driver : {}}
}

set waiting $added
set wide 0
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set ends {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend ends {*}[net_ends $iterm $wide]
    }
    if {![llength $ends]} {
      lappend still $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 0}]] / [llength $ends]}]
    set y [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 1}]] / [llength $ends]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    if {$wide} {
      error "[llength $still] new cells connect to no placed cell"
    }
    set wide 1
  } else {
    set wide 0
  }
  set waiting $still
}

# Put each new register that a clock gate drives at the gate. The gate's
# output has no buffer after it, and from the centroids of their data nets
# such registers stood up to 106 um from it, which took the clock's slew
# over its limit
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] ne $clock_gate} continue
    set gate [$iterm getInst]
    set master [$inst getMaster]
    lassign [center $gate] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    puts "placement: [$inst getName] at its clock gate [$gate getName]"
  }
}

# The port or cell at the root of a tree, through its buffers
proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        return "cell [[$iterm getInst] getName]"
      }
    }
    if {![llength $inputs]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Give the new registers' resets buffers of their own. Joined to the
# nearest leaves of the reset tree, they loaded its small end buffers in
# the scanner region, whose slew and delay then grew and cut the recovery
# slack of the frozen registers on the same leaves. The new registers are
# split, by halving the longer side of their box, into groups of at most
# the fanout limit. Each group gets a buffer at its centroid, which hangs
# from the net that drives the tree's buffer nearest to that centroid, so
# it stands at the same depth of the tree as that leaf's buffer, and only
# where that net has a load to spare
set reset_master [[ord::get_db] findMaster sg13g2_buf_4]
proc split_groups {insts limit} {
  if {[llength $insts] <= $limit} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [center $a] $axis] - [lindex [center $b] $axis]}
  }} $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}

set reset_flops {}
foreach name $eco_new_registers {
  set flop [$block findInst $name]
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set root [tree_root [$iterm getNet]]
  if {![string match "port *" $root]} {
    error "the reset of $name comes from $root, not from a port"
  }
  dict lappend reset_flops $root $flop
}
set reset_buffers {}
set spent {}
dict for {root flops} $reset_flops {
  # The tree's buffers that drive reset leaves of the same root, each with
  # the net that drives it
  set leaves {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$inst findITerm SCD] eq "NULL" || [dict exists $free [$inst getName]]} continue
    set leaf [$iterm getNet]
    if {$leaf eq "NULL" || [dict exists $leaves $leaf]} continue
    if {[tree_root $leaf] ne $root} continue
    set parent NULL
    set anchor NULL
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      set anchor [$driver getInst]
      if {[string match sg13g2_buf_* [[$anchor getMaster] getName]]} {
        set parent [[$anchor findITerm A] getNet]
      }
    }
    if {$parent ne "NULL"} {
      dict set leaves $leaf [list $anchor $parent]
    }
  }
  set index 0
  foreach group [split_groups $flops $fanout_limit] {
    set xs [lmap flop $group {lindex [center $flop] 0}]
    set ys [lmap flop $group {lindex [center $flop] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set near {}
    dict for {leaf driven} $leaves {
      lassign $driven anchor parent
      lassign [center $anchor] ax ay
      set loads [expr {[net_fanout $parent] + ([dict exists $spent $parent] ? [dict get $spent $parent] : 0)}]
      if {$loads < $fanout_limit} {
        lappend near [list [expr {abs($ax - $x) + abs($ay - $y)}] $anchor $parent]
      }
    }
    if {![llength $near]} {
      error "no buffer of the reset tree of $root has a load to spare"
    }
    lassign [lindex [lsort -real -index 0 $near] 0] length anchor parent
    dict incr spent $parent
    set name eco_reset_buffer_$index
    incr index
    set buffer [odb::dbInst_create $block $reset_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach flop $group {
      set iterm [$flop findITerm RESET_B]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$reset_master getWidth] / 2}] [expr {$y - [$reset_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set free $name 1
    lappend reset_buffers $name
    puts "reset: $name drives [llength $group] new registers from [$parent getName], beside [$anchor getName]"
  }
}

# Legalize the new cells alone: every other cell is locked meanwhile. The
# change lies in the aging scanner alone, so every new cell joins the
# scanner's group and is legalized in its region
set locked [lock_cells $free]
set group [$block findGroup scanner]
if {$group eq "NULL"} {
  error "no scanner group in $::env(IN_DB)"
}
foreach inst $added {
  $group addInst $inst
}
detailed_placement
unlock_cells $locked
check_placement -verbose

# Join each new register's clock and scan enable to the leaf of its tree
# nearest to where the register now stands, among the leaves of the same
# root that have a load to spare. A register behind a clock gate keeps the
# gate's output. The resets have their own buffers from above
foreach pin {CLK SCE} {
  set roots {}
  set flops_by_root {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $free [$inst getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $roots $net]} {
      dict set roots $net [tree_root $net]
    }
    dict lappend flops_by_root [dict get $roots $net] $inst
  }
  foreach name $eco_new_registers {
    set flop [$block findInst $name]
    set iterm [$flop findITerm $pin]
    set root [tree_root [$iterm getNet]]
    if {![string match "port *" $root]} continue
    set near {}
    foreach other [dict get $flops_by_root $root] {
      set leaf [[$other findITerm $pin] getNet]
      set limit [expr {$leaf eq [$iterm getNet] ? $fanout_limit + 1 : $fanout_limit}]
      if {[net_fanout $leaf] < $limit} {
        lappend near [list [distance $flop $other] $other]
      }
    }
    set nearest [lindex [lsort -real -index 0 $near] 0 1]
    set leaf [[$nearest findITerm $pin] getNet]
    if {$leaf ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $leaf
      puts "tree: $name/$pin to [$leaf getName], beside [$nearest getName]"
    }
  }
}

# Scan chains
# The pin that carries a net on to the next scan flop or scan output, as
# {scd ITERM}, {buffer ITERM} through buffers, {port BTERM}, or nothing
proc scan_link {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list scd $iterm]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [scan_link $out]]} {
        return [list buffer $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  return {}
}

# The scan flop's data pin or the scan output at the end of a link
proc link_end {net} {
  set link [scan_link $net]
  while {[lindex $link 0] eq "buffer"} {
    set link [scan_link [[[[lindex $link 1] getInst] findITerm X] getNet]]
  }
  return $link
}

# Stitch each new flop in ahead of the nearest chained flop, which breaks
# one link at that flop's scan data pin and leaves the buffers of the link
# and the functional loads as they are

set chained {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend chained $inst
  }
}
foreach name $eco_new_registers {
  set flop [$block findInst $name]
  set nearest [lindex [lsort -real -index 0 [lmap other $chained {list [distance $flop $other] $other}]] 0 1]
  set data [$nearest findITerm SCD]
  set link [$data getNet]
  $data disconnect
  $data connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  lappend chained $flop
  puts "scan: $name stitched in ahead of [$nearest getName]"
}

# Trace every chain from its scan input: each must be one shift path of at
# most scan_max_length flops, and together they must hold every scan flop
set lines {}
set traced 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {1} {
    lassign [link_end $net] kind end
    if {$kind eq ""} {
      error "the chain from [$bterm getName] breaks after $length flops"
    }
    if {$kind eq "port"} break
    set flop [$end getInst]
    if {[dict exists $seen [$flop getName]]} {
      error "the chain from [$bterm getName] loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$length > $scan_max_length} {
    error "the chain from [$bterm getName] holds $length flops, over $scan_max_length"
  }
  incr traced $length
  lappend lines "scan_chain [$bterm getName] [$end getName] $length"
}
if {$traced != [llength $chained]} {
  error "the chains hold $traced flops of [llength $chained]"
}

# Supply pins of the new cells
global_connect

# Nets whose pins changed, for the router, and the new cells, which the
# timing stage may repair
set changed [changed_nets $before]
set out [open [file rootname $::env(OUT_DB)].nets w]
puts $out [join $changed \n]
close $out
set out [open [file rootname $::env(OUT_DB)].cells w]
puts $out [join [concat $eco_added_cells $reset_buffers] \n]
close $out

set figures [concat [list "changed_points [llength $eco_changed_points]" "cells_added [llength $eco_added_cells]" \
  "cells_removed [llength $eco_removed_cells]" "reset_buffers [llength $reset_buffers]" "nets_changed [llength $changed]"] $lines]
set out [open $::env(REPORTS_DIR)/edit.rpt w]
puts $out [join $figures \n]
close $out
puts [join $figures \n]
save_checkpoint
