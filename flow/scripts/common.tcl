# Common settings and procedures of the layout stages

# A level's settings and steps stand in its folder of the flow, by default
# the design's own
set ::level_dir flow/[expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $::env(DESIGN_NAME)}]
source $::level_dir/settings.tcl
file mkdir $::env(REPORTS_DIR)

# Kit
set site CoreSite
set site_width 0.48
set row_height 3.78

# Clock gate with test enable
set clock_gate sg13g2_slgcp_1

# Clock tree and port buffers
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_buffer sg13g2_buf_2

# Delay buffers that bring an earlier clock's tree to the latest one's
set clock_delay_cell sg13g2_buf_4
set clock_balance_tolerance 0.05

# Share of each slew and load limit that repairs keep in hand, in percent:
# the sign-off's slow corner takes the extracted capacitance 12% higher,
# and its slews at the ends of long wires came out 40% above the flow's
set slew_margin 40
set cap_margin 15

# Antenna diode and filler cells
# No decap cells fill the rows, because they break rule M1.b beside some
# cells
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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

# Read both corners' libraries and the checkpoint of the stage before
proc load_corners {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(IN_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Read the constraints behind the built tree, once the wires are estimated
# or extracted: the port budgets then count from the mean clock arrival of
# the registers, which the constraints find only with the flag set
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Extra hold margins while hold is repaired: the SRAMs' clock pins take
# more hold uncertainty for their long hold times, and the ports named in
# port_hold_margin a tighter minimum delay, so that the delay cells of their
# paths go on this side of the port. Turning them off reads the
# constraints again
proc hold_margins {on} {
  set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set pins [get_pins -quiet -of_objects $srams -filter "name =~ *CLK"]
  if {!$on} {
    if {[llength $pins]} {
      unset_clock_uncertainty -hold $pins
    }
    read_constraints
    return
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty $pins
  }
  foreach {pattern margin} $::port_hold_margin {
    set outside [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay {*}$outside -min [expr {-$margin}] $inputs
    }
    if {[llength $outputs]} {
      set_output_delay {*}$outside -min [expr {-$margin}] $outputs
    }
  }
}

# Write the checkpoint of this stage
proc save_checkpoint {} {
  write_db $::env(OUT_DB)
}

# Clock latency at each register of a clock, midway between early and
# late; macros and clock gates are no registers here
proc register_latencies {name corner} {
  set latencies {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::clock_gate} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($name \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2}]
    }
  }
  return $latencies
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Latency and skew of each clock at its registers
proc clock_figures {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      set latencies [register_latencies $name $corner]
      if {![llength $latencies]} continue
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      lappend lines [format "clock_%s_latency_%s %.3f %.3f %.3f" $name $corner $low [mean $latencies] $high]
      lappend lines [format "clock_%s_skew_%s %.3f" $name $corner [expr {$high - $low}]]
    }
  }
  return $lines
}

# Write the figures of a stage to its report, with the stage's own lines
proc report_stage {stage {lines {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set fillers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $::fill_cells} {
      incr fillers
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set figures {}
  foreach corner [expr {[llength [all_clocks]] ? {slow fast} : {}}] {
    lappend figures [format "setup_wns_%s %.3f" $corner [sta::worst_slack -max -corner $corner]]
    lappend figures [format "setup_tns_%s %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
    lappend figures [format "hold_wns_%s %.3f" $corner [sta::worst_slack -min -corner $corner]]
    lappend figures [format "hold_tns_%s %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
  }
  if {[llength [all_clocks]] && [info exists ::clock_tree_built]} {
    set figures [concat $figures [clock_figures]]
  }
  lappend figures "cells $cells" "fillers $fillers" [format "cell_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
  set out [open $::env(REPORTS_DIR)/$stage.rpt w]
  puts $out [join [concat $figures $lines] \n]
  close $out
  puts [exec cat $::env(REPORTS_DIR)/$stage.rpt]

  # Keep the worst paths beside the figures
  if {![llength [all_clocks]]} {
    return
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/$stage.setup.txt
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/$stage.hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$stage.drv.txt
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

# Add the buffers and gates of later stages that stand wholly inside the
# scanner's logic to its group, so that legalization keeps them in its
# region: each is driven by a member and drives only members or the
# timestamp SRAM. A buffer on a net that comes from outside, a port buffer
# and a clock buffer keep the place that their stage gave them
proc join_scanner_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup scanner]
  if {$group eq "NULL"} {
    return
  }
  set joined [scanner_joiners $block $group [macro_of $::scanner_macro]]
  foreach inst $joined {
    $group addInst $inst
  }
  puts "scanner group: [llength $joined] cells joined"
}

# Cells outside the group that are driven by its members and drive only
# members or the macro, followed through chains of such cells
proc scanner_joiners {block group macro} {
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set found {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || ![free_gate $inst]} continue
      if {![serves_only $inst $members $macro]} continue
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set drivers [lmap source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {$source getInst} else continue
        }]
        if {![llength $drivers] || [llength [[$iterm getNet] getBTerms]]} {
          set inside 0
        }
        foreach driver $drivers {
          if {![dict exists $members $driver]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set members $inst 1
        lappend found $inst
        set grown 1
      }
    }
  }
  return $found
}

# A gate that a region may take: no register, clock gate, macro or
# don't-touch cell, and no input straight from a port
proc free_gate {inst} {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
  }
  return 1
}

# Cells of the scanner region: the registers named by scanner_patterns,
# then every gate whose loads all lie among them or on the given macro,
# traced back from their inputs
proc scanner_cells {block macro} {
  set members [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    foreach pattern $::scanner_patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        lappend work $inst
        break
      }
    }
  }
  lappend work $macro
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[dict exists $members $driver] || ![free_gate $driver]} continue
        if {[serves_only $driver $members $macro]} {
          dict set members $driver 1
          lappend work $driver
        }
      }
    }
  }
  dict keys $members
}

# Whether every load of a cell's outputs is a member or the macro
proc serves_only {inst members macro} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {$other ne $macro && ![dict exists $members $other]} {
        return 0
      }
      incr loads
    }
  }
  expr {$loads > 0}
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
