# Compact top outline, partitions, lookup cluster, read bus corridor and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Outline from the partition column: four partitions, three channels and a
# margin at each end, at least the plan's height, 1.25:1 standing upright
set quads [macros_of rlu_quad]
set column_height [expr {[llength $quads] * [macro_height [lindex $quads 0]] + ([llength $quads] - 1) * $channel}]
set die_height [expr {max($die_height_min, ceil($column_height + 2 * $column_margin))}]
set die_width [expr {$die_height / $die_aspect}]
puts [format "die %.2f x %.2f um for a column of %.2f um" $die_width $die_height $column_height]

# Outline on the site and row grid
lassign $core_margin margin_x margin_y
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/scripts/tracks.tcl
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set middle [expr {($core_bottom + $core_top) / 2}]

# Partitions stacked north to south in a column on the west side, behind
# the strip of top rows for the header port buffers, centred in height
set quads [macros_of rlu_quad]
set quad_width [macro_width [lindex $quads 0]]
set quad_height [macro_height [lindex $quads 0]]
set column_height [expr {[llength $quads] * $quad_height + ([llength $quads] - 1) * $channel}]
if {$column_height > $core_height} {
  error "the partition column is $column_height um tall, over the core's $core_height um"
}
set column_left [snap_site $west_strip]
set column_right [expr {$column_left + $quad_width}]
# Step down by whole rows, rounding the channel down so that it never
# exceeds its limit
set quad_pitch [expr {floor(($quad_height + $channel) / $row_height + 1e-6) * $row_height}]
set y [snap_row [expr {$middle + $column_height / 2 - $quad_height}]]
foreach quad $quads {
  place_macro -macro_name [$quad getName] -orientation [dict get $partition_orient [$quad getName]] \
    -exact -location [list $column_left $y]
  $quad setPlacementStatus FIRM
  set y [expr {$y - $quad_pitch}]
}

# Keep the channels between the partitions free of cells
foreach upper [lrange $quads 0 end-1] lower [lrange $quads 1 end] {
  set top_edge [[$upper getBBox] yMin]
  set bottom_edge [[$lower getBBox] yMax]
  odb::dbBlockage_create $block [[$upper getBBox] xMin] $bottom_edge [[$upper getBBox] xMax] $top_edge
}

# Lookup cluster at mid-height beside the column, three rows of two: the
# north row (R0) and the middle row (MX) face their pins into the channel
# between them, which holds the arbiter and the lanes, and the south row
# (MX) faces the channel under the middle row
set level0 [lmap inst [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] {
  if {[string match $level0_pattern [$inst getName]]} {set inst} else continue}]
set level1 [lmap inst [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] {
  if {[string match $level1_pattern [$inst getName]]} {set inst} else continue}]
if {[llength $level0] != 2 || [llength $level1] != 4} {
  error "expected 2 level-0 and 4 level-1 SRAMs, found [llength $level0] and [llength $level1]"
}
set table_width [macro_width [lindex $level0 0]]
set table_height [macro_height [lindex $level0 0]]
set corridor_left [expr {$core_right - $corridor_width}]
set cluster_left [snap_site [expr {$column_right + $macro_halo}]]
set cluster_right [expr {$cluster_left + 2 * $table_width + $cluster_gap}]
if {$cluster_right + $macro_halo > $corridor_left} {
  error "the lookup cluster reaches $cluster_right um, into the read bus corridor at $corridor_left um"
}
set cluster_height [expr {3 * $table_height + $cluster_channel + $cluster_channel_south}]
set south_y [snap_row [expr {$middle - $cluster_height / 2}]]
set middle_y [snap_row [expr {$south_y + $table_height + $cluster_channel_south}]]
set upper_y [snap_row [expr {$middle_y + $table_height + $cluster_channel}]]
set lower_y $south_y
set rows [list \
  R0 $upper_y [list [lindex $level1 0] [lindex $level1 1]] \
  MX $middle_y [list [lindex $level0 0] [lindex $level0 1]] \
  MX $south_y [list [lindex $level1 2] [lindex $level1 3]]]
foreach {orient y row} $rows {
  set x $cluster_left
  foreach table $row {
    place_macro -macro_name [$table getName] -orientation $orient -exact -location [list $x $y]
    $table setPlacementStatus FIRM
    set x [snap_site [expr {$x + $table_width + $cluster_gap + $site_width - 1e-3}]]
  }
}
puts [format "lookup cluster: (%.2f, %.2f) to (%.2f, %.2f) um" $cluster_left $south_y $cluster_right \
  [expr {$upper_y + $table_height}]]

# Rows everywhere but under the macros, a row clear of their north and
# south edges so that no rail touches them; halos of placement blockages
# keep cells off the SRAMs, so that the strip beside the column keeps its
# rows
cut_rows -halo_width_x $site_width -halo_width_y $row_height
set halo [expr {round($macro_halo * $dbu)}]
foreach table [concat $level0 $level1] {
  set box [$table getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Read bus stations in the corridor along the east edge
set corridor_x1 [expr {round($corridor_left * $dbu)}]
set corridor_x2 [expr {round($core_right * $dbu)}]
foreach station {1 2 3} centre [list [expr {$core_top - $station_offset}] $middle [expr {$core_bottom + $station_offset}]] {
  set region [odb::dbRegion_create $block "rbus_station$station"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $corridor_x1 [expr {round(($centre - $station_height / 2) * $dbu)}] \
    $corridor_x2 [expr {round(($centre + $station_height / 2) * $dbu)}]
  set group [odb::dbGroup_create $region "rbus_station$station"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match [format $station_pattern $station] [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "read bus station $station: $members cells at [format %.0f $centre] um"
}

# Header pins on the west edge, each level with its partition's pin
proc place_facing {quad prefix edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? 0 : [$die xMax] / double($dbu)}]
  set index [string index [$quad getName] end]
  foreach iterm [$quad getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "${prefix}_*" $pin]} continue
    set port "${prefix}${index}[string range $pin [string length $prefix] end]"
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer Metal3 -location [list $x $y] -force_to_die_boundary
  }
}
foreach quad $quads {
  place_facing $quad hdr west
}

# Dequeue and discard pins on the east edge, each level with its
# partition's pins, clear of the lookup cluster
set cluster_bottom [expr {$lower_y - $macro_halo}]
set cluster_top [expr {$upper_y + $table_height + $macro_halo}]
foreach quad $quads {
  place_facing $quad deq east
  place_facing $quad dsc east
  foreach iterm [$quad getITerms] {
    if {![string match {d[es][qc]_*} [[$iterm getMTerm] getName]]} continue
    set y [microns [[$iterm getBBox] yMin]]
    if {$y > $cluster_bottom && $y < $cluster_top} {
      error "[$quad getName]/[[$iterm getMTerm] getName] at $y um crosses the lookup cluster"
    }
  }
}

# AXI4-Lite pins at the south end of the east edge, beside the register
# block
place_pin_group east Metal3 [pins_matching {s_axi_*}] [expr {$core_bottom + $pin_pitch}] $pin_pitch

# Both clocks side by side on the east edge at mid-height, beside the lookup
# cluster and halfway between the partitions' clock pins
place_pin_group east Metal3 {clk axi_clk} [snap_row $middle] $pin_pitch

# Read bus pins in the corridor, in on the north edge and out on the south
set bus_start [expr {$corridor_left + $pin_pitch}]
place_pin_group north {Metal2 Metal4} [pins_matching {rbus_in*}] $bus_start $bus_pin_pitch
place_pin_group south {Metal2 Metal4} [pins_matching {rbus_out*}] $bus_start $bus_pin_pitch

# Resets and scan on the south edge, in the middle of the spine
set south [pins_matching {rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}]
set span [expr {[llength $south] * $bus_pin_pitch}]
place_pin_group south Metal2 $south [expr {($column_right + $corridor_left - $span) / 2}] $bus_pin_pitch
