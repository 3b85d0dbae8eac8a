# Procedures of the ECO stages

# Fanout limit of the kit's cells, which binds the clock tree too
set fanout_limit 8

proc net_fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}

# Pins of a net, by instance and pin name, and ports
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Pins of every signal net, to find the nets that an edit changes
proc net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

proc changed_nets {snapshot} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return $changed
}

# Lock every placed cell but those named, and return the locked ones
proc lock_cells {free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the nets of an edit again: their old wires go, global routing
# updates their guides, and detailed routing fills them in. Antennas that
# the new wires break get diodes, with every other cell locked, and the
# route repeats, up to repair_rounds times. Returns the violations and
# antenna nets left and the diodes added
proc route_edit {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  puts "rerouting [llength $names] nets"

  lassign [detailed_route_round 0] violations antennas
  set diodes 0
  for {set round 1} {$round <= $::repair_rounds && $antennas > 0} {incr round} {
    set before [llength [$block getInsts]]
    set locked [lock_cells {}]
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    unlock_cells $locked
    incr diodes [expr {[llength [$block getInsts]] - $before}]
    check_placement -verbose
    lassign [detailed_route_round $round] violations antennas
  }
  list $violations $antennas $diodes
}

# One detailed route. Where the router stops with DRT-1231 on nets that
# the edit did not touch, their wires go too and the route runs once more
proc detailed_route_round {round} {
  for {set try 0} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.txt -verbose 1} error]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    if {$try > 0 || ![string match *DRT-1231* "$messages $error"]} {
      error $error
    }
    set block [ord::get_db_block]
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:()'"]+} "$messages $error"] {
      set net [$block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} {
      error $error
    }
    puts "DRT-1231: cleared the wires of $cleared nets, routing again"
  }
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
  if {$violations eq ""} {
    error "detailed routing reported no violation count"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route.antenna.txt]
  puts "route round $round: $violations violations, $antennas antenna nets"
  list $violations $antennas
}
