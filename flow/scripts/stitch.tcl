# Scan chain stitching by location

source flow/scripts/common.tcl
load_checkpoint
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]

# Net of a pin, made if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops, of any size that placement chose, by clock, in a
# serpentine order over bands of rows
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port $inst]
  if {![dict exists $scan_chains $clock]} {
    error "flop [$inst getName] is clocked by '$clock', which has no scan chain"
  }
  set box [$inst getBBox]
  set band [expr {int(([$box yMin] - $core_bottom) / ($scan_band * $dbu))}]
  set x [expr {($band % 2) ? -[$box xMin] : [$box xMin]}]
  dict lappend flops $clock [list $band $x $inst]
}

# Split each clock's flops into balanced chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock members} $flops {
  set ordered [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {lindex $member 2}]
  set chains [dict get $scan_chains $clock]
  set count [llength $chains]
  set total [llength $ordered]
  set first 0
  for {set k 0} {$k < $count} {incr k} {
    set last [expr {($total * ($k + 1)) / $count - 1}]
    set chain [lrange $ordered $first $last]
    set first [expr {$last + 1}]
    if {[llength $chain] > $scan_max_length} {
      error "chain [lindex $chains $k] holds [llength $chain] flops, over $scan_max_length"
    }

    # Never end a chain on a synchronizer's first stage
    if {[first_stage [lindex $chain end]] && [llength $chain] > 1} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    # Join scan_in, each flop's output to the next flop's scan data, and
    # the last output to scan_out
    set port [lindex $chains $k]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # Drop the cells that held scan_out low in the RTL, a tie cell and any
    # buffers after it, back to a net that still has other loads. Left in
    # place, the buffer would drive a net of the port's name with no load
    while {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set drivers {}
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || [llength $drivers] != 1 || ![string match {sg13g2_tie*} [[[lindex $drivers 0] getMaster] getName]] &&
          ![string match {sg13g2_buf_*} [[[lindex $drivers 0] getMaster] getName]]} {
        break
      }
      set input "NULL"
      foreach iterm [[lindex $drivers 0] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $tied
      set tied $input
    }
    puts $report [format "chain %d clock %s flops %d first %s last %s" $port $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]

save_checkpoint
