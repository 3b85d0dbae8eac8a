# Scanner and ECO cells against the SRAMs

source flow/scripts/common.tcl
load_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]

# A placed database is judged on estimated wires and an ideal clock. A
# routed one must give the figures that the final stage reported for it,
# so that every slack below is the signed-off one
if {$placed} {
  set_routing_layers -signal [join $signal_layers -]
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  puts "placement: $::env(TITLE), $::env(IN_DB) placed, wires estimated, clock ideal"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_PREFIX)$corner.spef
  }
  read_constraints
  puts "placement: $::env(TITLE), $::env(IN_DB) with $::env(SPEF_PREFIX)slow.spef and $::env(SPEF_PREFIX)fast.spef"
  set report [open $::env(FINAL_REPORT)]
  set final [read $report]
  close $report
  foreach {figure corner check} {setup_wns_slow slow max hold_wns_fast fast min} {
    if {![regexp -line "^$figure (\\S+)" $final -> expected]} {
      error "no $figure in $::env(FINAL_REPORT)"
    }
    set measured [format %.3f [sta::worst_slack -$check -corner $corner]]
    if {$measured != $expected} {
      error "$figure is $measured here and $expected in $::env(FINAL_REPORT)"
    }
    puts "placement: $figure $measured, as in the final report"
  }
}

# Measure cells and pins in microns
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  set median [lindex $values $middle]
  if {$count % 2 == 0} {
    set median [expr {([lindex $values [expr {$middle - 1}]] + $median) / 2.0}]
  }
  format "%.0f / %.0f / %.0f" [lindex $values 0] $median [lindex $values end]
}

# Find the scanner's registers, leaving out macros and clock gates
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set registers $inst 1
  }
}
set scanner {}
foreach inst [$block getInsts] {
  if {[string match u_aging.* [$inst getName]] && [dict exists $registers $inst]} {
    lappend scanner $inst
  }
}
if {![llength $scanner]} {
  error "no register of u_aging found"
}
set groups [list "Scanner registers" $scanner]
set scanner_group [$block findGroup scanner]
if {$scanner_group eq "NULL"} {
  error "no scanner group in $::env(IN_DB)"
}
lappend groups "Scanner region's cells" [lmap inst [$scanner_group getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set inst
}]
puts "placement: [llength $scanner] scanner registers"

# Find the cells that the ECO added, by the names that its count lists,
# the timing stage's buffers included
if {[info exists ::env(ECO_CELLS)]} {
  set file [open $::env(ECO_CELLS)]
  set added {}
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] ne "added"} continue
    set name [lindex $line 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the ECO's cell $name is not in $::env(IN_DB)"
    }
    lappend added $inst
  }
  close $file
  if {![llength $added]} {
    error "$::env(ECO_CELLS) lists no added cell"
  }
  lappend groups "ECO's added cells" $added
  puts "placement: [llength $added] cells added by the ECO"
}

# Find the SRAMs by master. Pins of the single-port macro are grouped by
# bus, those of the two-port macro by port
set srams [list "Timestamp SRAM" [macro_of $::env(STAMP_SRAM)] bus "Link SRAM" [macro_of $::env(LINK_SRAM)] port]
proc pin_group {iterm kind} {
  set name [[$iterm getMTerm] getName]
  if {$kind eq "port"} {
    set name "port [lindex [split $name _] 0]"
  } else {
    regsub {\[\d+\]$} $name "" name
    set name "``$name``"
  }
  expr {[$iterm isInputSignal] ? $name : "$name, read data"}
}

proc nearest_edge {point box} {
  lassign $point x y
  lassign $box left bottom right top
  expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}
}

# Distances of the ECO's added cells from the timestamp SRAM's box, at most
set eco_centroid_limit 100
set eco_farthest_limit 200

# Find the scanner region's boxes
set stamp_box [macro_box [lindex $srams 1]]
set link_box [macro_box [lindex $srams 4]]
set region_boxes {}
set scanner_region [$block findRegion scanner]
if {$scanner_region eq "NULL"} {
  error "no scanner region in $::env(IN_DB)"
}
foreach box [$scanner_region getBoundaries] {
  lappend region_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts "placement: scanner region [join $region_boxes {, }] um"

proc in_region {point} {
  lassign $point x y
  foreach box $::region_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Give the box, centroid, distances and region share of a group of cells
proc place_row {label insts} {
  set xs {}
  set ys {}
  set boxes {}
  set inside 0
  set farthest 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr inside [in_region [list $x $y]]
    set farthest [expr {max($farthest, [nearest_edge [list $x $y] $::stamp_box])}]
  }
  set centroid [list [mean $xs] [mean $ys]]
  dict set ::group_figures $label [list [nearest_edge $centroid $::stamp_box] $farthest]
  set left [expr {[tcl::mathfunc::min {*}[lmap {a b c d} $boxes {set a}]] / double($::dbu)}]
  set bottom [expr {[tcl::mathfunc::min {*}[lmap {a b c d} $boxes {set b}]] / double($::dbu)}]
  set right [expr {[tcl::mathfunc::max {*}[lmap {a b c d} $boxes {set c}]] / double($::dbu)}]
  set top [expr {[tcl::mathfunc::max {*}[lmap {a b c d} $boxes {set d}]] / double($::dbu)}]
  set row [list $label [llength $insts] [format "(%.0f, %.0f) to (%.0f, %.0f)" $left $bottom $right $top] \
    [format "(%.0f, %.0f)" {*}$centroid] \
    [format "%.0f, %.0f" [nearest_edge $centroid $::stamp_box] [nearest_edge $centroid $::link_box]] \
    [format %.0f $farthest] $inside]
  puts "placement: [join $row {; }]"
  return $row
}

set cell_rows {}
foreach {label insts} $groups {
  lappend cell_rows [place_row $label $insts]
}

# Group the scanner's registers by the first word of their names
set by_name {}
foreach inst $scanner {
  regexp {^u_aging\.([a-z0-9]+)} [$inst getName] -> word
  dict lappend by_name $word $inst
}
set name_rows {}
foreach word [lsort [dict keys $by_name]] {
  lappend name_rows [place_row "``$word*``" [dict get $by_name $word]]
}

# Trace each signal pin of an SRAM to the cells that it joins: those in
# the fanin of an address, data or control input, and for a read data
# output those that its register in the wrapper feeds, since the wrappers
# register every read
set pin_rows {}
set reached {}
foreach {sram macro kind} $srams {
  set wrapper [join [lrange [split [$macro getName] .] 0 end-1] .]
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    set through [list $pin]
    if {[$iterm isInputSignal]} {
      set cone [get_fanin -to $pin -flat -only_cells]
    } else {
      set through {}
      foreach cell [get_fanout -from $pin -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $registers $inst] && [string match $wrapper.* [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend through [sta::db_to_sta_pin $output]
            }
          }
        }
      }
      if {![llength $through]} {
        error "[$macro getName]/[[$iterm getMTerm] getName] reaches no register of $wrapper"
      }
      set cone [get_fanout -from $through -flat -only_cells]
    }
    set cells {}
    foreach cell $cone {
      if {[get_full_name $cell] ne ""} {
        dict set cells [sta::sta_to_db_inst $cell] 1
      }
    }
    lappend pins $iterm $cells $through
  }
  puts "placement: $sram [$macro getName], [expr {[llength $pins] / 3}] signal pins traced"

  foreach {label insts} $groups {
    set by_group {}
    foreach {iterm cells through} $pins {
      set joined {}
      foreach inst $insts {
        if {[dict exists $cells $inst]} {
          lappend joined $inst
        }
      }
      if {[llength $joined]} {
        dict lappend by_group [pin_group $iterm $kind] [list $iterm $joined $through]
      }
    }
    if {![dict size $by_group]} {
      set row [list $label "$sram, no pin" "0, 0" {\-} {\-} {\-}]
      lappend pin_rows $row
      puts "placement: [join $row {; }]"
    }
    foreach name [lsort -dictionary [dict keys $by_group]] {
      set distances {}
      set cells {}
      set ends {}
      set starts {}
      foreach entry [dict get $by_group $name] {
        lassign $entry iterm joined through
        set point [pin_center $iterm]
        lappend ends {*}$through
        dict lappend reached "$label $sram" $point
        foreach inst $joined {
          lappend distances [manhattan [center $inst] $point]
          dict set cells $inst 1
        }
      }

      # Take the worst slack of the paths between the group's cells and
      # these pins, or the read data registers behind them
      set input [[lindex [dict get $by_group $name] 0 0] isInputSignal]
      foreach inst [dict keys $cells] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          if {($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal])} {
            lappend starts [sta::db_to_sta_pin $iterm]
          }
        }
      }
      set slacks {}
      foreach {check corner} {max slow min fast} {
        if {$input} {
          set paths [find_timing_paths -through $starts -to $ends -path_delay $check -corner $corner]
        } else {
          set paths [find_timing_paths -through $ends -through $starts -path_delay $check -corner $corner]
        }
        set worst [lmap path $paths {get_property $path slack}]
        if {[llength $worst]} {
          lappend slacks [format %.3f [tcl::mathfunc::min {*}$worst]]
        } else {
          lappend slacks "no path"
        }
      }
      set row [list $label "$sram, $name" "[llength [dict get $by_group $name]], [dict size $cells]" \
        [spread $distances] {*}$slacks]
      lappend pin_rows $row
      puts "placement: [join $row {; }]"
    }
  }
}

# Measure the span from the timestamp SRAM's pins that the scanner reaches
# to the link SRAM's pins that it reaches, which a scanner beside the
# timestamp SRAM would have to cross
foreach sram {"Timestamp SRAM" "Link SRAM"} {
  if {![dict exists $reached "Scanner registers $sram"]} {
    error "the scanner reaches no pin of the [string tolower $sram]"
  }
}
set stamp_points [dict get $reached "Scanner registers Timestamp SRAM"]
set link_points [dict get $reached "Scanner registers Link SRAM"]
set stamp_middle [list [mean [lmap point $stamp_points {lindex $point 0}]] [mean [lmap point $stamp_points {lindex $point 1}]]]
set span [spread [lmap point $link_points {manhattan $stamp_middle $point}]]
puts "placement: timestamp SRAM pins to link SRAM pins, $span um"

# Write a list table
proc table {out title headers rows} {
  puts $out ".. list-table:: $title"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach row [concat [list $headers] $rows] {
    set mark "*"
    foreach cell $row {
      puts $out "   $mark - $cell"
      set mark " "
    }
  }
  puts $out ""
}

# Write the document's head for the first layout, then this layout's section
set append [expr {[info exists ::env(APPEND)] && $::env(APPEND)}]
set out [open $::env(OUT_TABLE) [expr {$append ? "a" : "w"}]]
if {!$append} {
  puts $out [string map [list %CENTROID% $::eco_centroid_limit %FARTHEST% $::eco_farthest_limit] [string trim {
.. Generated by make placement-facts from the routed partition, frozen and with the ECO, and from the compact derivative's routed partition. Do not edit.

Aging scanner placement as built
================================

These tables give where the aging scanner's registers (``u_aging``) and the
ECO's added cells stand in the routed partition, and in the compact
derivative's partition, and how far they are from
the SRAM pins that they reach. Coordinates are in microns in the
partition's R0 view. A cell stands at the centre of its box and a pin at
the centre of its shapes, and distances are Manhattan. The distance from a
centroid to an SRAM is taken to the nearest point of the SRAM's box.

A cell reaches an SRAM pin when it is in the fanin of an address, data or
control input, or in the fanout of the wrapper's register that takes a read
data output. Slack is the worst of the paths between the cells and those
pins (or those read data registers), setup at the slow corner and hold at
the fast corner, on the parasitics of the final stage. Before measuring,
the script requires the design's worst setup and hold slack to match the
final stage's report.

The scanner region is the placement region that holds the scanner, the
timestamp SRAM's read data registers and the gates that serve only them
beside the timestamp SRAM. A cell counts as in it when its centre lies in
one of the region's boxes. The region's cells leave out the spare island
that stands in the region. The farthest distance is that of the group's cell
farthest from the timestamp SRAM's box. The ECO's added cells must have
their centroid within %CENTROID% um of that box and every cell within
%FARTHEST% um, and the last line of the ECO partition's section gives
the verdict.
}]]
  puts $out ""
}
puts $out $::env(TITLE)
puts $out [string repeat - [string length $::env(TITLE)]]
puts $out ""
if {$placed} {
  puts $out "Database ``$::env(IN_DB)``, placed, with estimated wires and an ideal clock."
} else {
  puts $out "Database ``$::env(IN_DB)``, parasitics ``$::env(SPEF_PREFIX)slow.spef`` and ``$::env(SPEF_PREFIX)fast.spef``."
}
puts $out ""
puts $out "Scanner region: [join [lmap box $region_boxes {format "(%.2f, %.2f) to (%.2f, %.2f) um" {*}$box}] {, }]."
puts $out ""
table $out "Cells" {Cells Count "Bounding box (um)" "Centroid (um)" "Centroid to timestamp SRAM, link SRAM (um)" \
  "Farthest from timestamp SRAM (um)" "In the scanner region"} $cell_rows
table $out "Scanner registers by name" {Registers Count "Bounding box (um)" "Centroid (um)" \
  "Centroid to timestamp SRAM, link SRAM (um)" "Farthest from timestamp SRAM (um)" "In the scanner region"} $name_rows
table $out "Paths to the SRAM pins" {Cells "SRAM pins" "Pins, cells joined" "Distance min / median / max (um)" \
  "Setup, slow (ns)" "Hold, fast (ns)"} $pin_rows
puts $out "The link SRAM pins that the scanner reaches lie $span um (min / median / max)"
puts $out "from the middle of the timestamp SRAM pins that it reaches."
puts $out ""

# Judge the ECO's added cells against the timestamp SRAM
set verdict ""
if {[dict exists $group_figures "ECO's added cells"]} {
  lassign [dict get $group_figures "ECO's added cells"] centroid farthest
  set ok [expr {$centroid <= $eco_centroid_limit && $farthest <= $eco_farthest_limit}]
  set verdict [format "%s ECO's added cells beside the timestamp SRAM: centroid %.0f um from it (at most %d), farthest cell %.0f um (at most %d)" \
    [expr {$ok ? "PASS" : "FAIL"}] $centroid $eco_centroid_limit $farthest $eco_farthest_limit]
  puts $out "$verdict."
  puts $out ""
}
close $out
puts "placement: wrote $::env(OUT_TABLE)"
if {$verdict ne ""} {
  puts $verdict
  if {!$ok} {
    exit 1
  }
}
