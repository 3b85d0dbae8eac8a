# Common settings and procedures of the layout stages

source flow/$::env(DESIGN_NAME)/settings.tcl
file mkdir $::env(REPORTS_DIR)

# Kit
set site CoreSite
set site_width 0.48
set row_height 3.78

# Clock gate with test enable
set clock_gate sg13g2_slgcp_1

# Scan twins of the plain flops that synthesis uses
set scan_swap {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
}

# Read the libraries and the checkpoint of the stage before
proc load_checkpoint {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(IN_DB)
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Write the checkpoint of this stage
proc save_checkpoint {} {
  write_db $::env(OUT_DB)
}

# Place on the site and row grid of the core
proc snap_site {x} {
  set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {$core_left + floor(($x - $core_left) / $::site_width + 1e-6) * $::site_width}
}

proc snap_row {y} {
  set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {$core_bottom + floor(($y - $core_bottom) / $::row_height + 1e-6) * $::row_height}
}

# Macro queries
proc macro_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set named [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
  lmap pair $named {lindex $pair 1}
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Ports whose names match any of the patterns, bus bits in order
proc pins_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns"
  }
  lsort -dictionary $found
}

# Place pins along an edge from a start position on the routing tracks,
# cycling through the layers; returns the position after the last pin
proc place_pin_group {edge layers pins start pitch} {
  set track [expr {$edge in {west east} ? 0.42 : 0.48}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {$pitch / [llength $layers]}]
  set position $start
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set on_track [expr {round($position / $track) * $track}]
    switch $edge {
      west { set location [list 0 $on_track] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $on_track] }
      south { set location [list $on_track 0] }
      north { set location [list $on_track [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# Trace a pin back to the port that drives it, through one-input cells and
# the clock pins of clock gates, by the input pins named in through
proc driving_port {iterm through} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inputs [lmap input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {set input} else continue
      }]
      foreach input $inputs {
        set pin [[$input getMTerm] getName]
        if {$pin in $through && ($pin eq "CLK" || [llength $inputs] == 1)} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  driving_port [$inst findITerm CLK] {A CLK}
}

# A flop whose data comes from an asynchronous reset pin through buffers
# alone is a synchronizer's first stage
proc first_stage {inst} {
  expr {[driving_port [$inst findITerm D] {A}] in $::reset_ports}
}
