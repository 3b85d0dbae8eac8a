# Partition outline, macros and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count every flop at the area of its scan twin, which the scan stage puts
# in before placement, so that the utilization holds after placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_swap $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_swap $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the utilization on the row grid, then make the die a
# 2:1 rectangle and fit the core's width to it on the site grid
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area * $core_aspect) / $row_height) * $row_height}]
lassign $core_margin margin_x margin_y
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$die_height / $core_aspect}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / (2 * $site_width)) * 2 * $site_width}]
set margin_x [expr {($die_width - $core_width) / 2}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Stop where the netlist has grown out of the derivative's outline
if {$die_width * $die_height > $die_area_max} {
  error [format "the die of %.0f um2 passes the outline's limit of %.0f um2" [expr {$die_width * $die_height}] $die_area_max]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/scripts/tracks.tcl

# SRAMs along the north edge, pins facing south into the logic
# The timestamp SRAM takes the north-west corner above the header capture,
# which writes it. The link SRAM takes the north-east corner above the
# enqueue and dequeue logic. The aging scanner is held beside the
# timestamp SRAM, under it and in the notch, by the region below
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set stamp [macro_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set link [macro_of RM_IHPSG13_2P_512x32_c2_bm_bist]
place_macro -macro_name [$stamp getName] -orientation R0 -exact \
  -location [list $core_left [snap_row [expr {$core_top - [macro_height $stamp]}]]]
place_macro -macro_name [$link getName] -orientation R0 -exact \
  -location [list [snap_site [expr {$core_right - [macro_width $link]}]] [snap_row [expr {$core_top - [macro_height $link]}]]]
foreach macro [list $stamp $link] {
  $macro setPlacementStatus FIRM
}

# Rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Header pins on the west edge, centred below the timestamp SRAM
set free_west [expr {[lindex [macro_box $stamp] 1] - $macro_halo}]
set header [pins_matching [lindex $pin_groups 1]]
set header_span [expr {[llength $header] * $pin_pitch}]
place_pin_group west Metal3 $header [expr {($margin_y + $free_west - $header_span) / 2}] $pin_pitch

# East groups below the link SRAM, south to north in their order, with the
# last group (dequeue and discard) at the north end of the free edge, as
# far from the lookup ports as the edge allows
set free_east [expr {[lindex [macro_box $link] 1] - $macro_halo}]
set east_groups [lrange $pin_groups 2 end]
set position $margin_y
foreach {edge patterns} [lrange $east_groups 0 end-2] {
  set pitch $pin_pitch
  if {[dict exists $group_pitch $patterns]} {
    set pitch [dict get $group_pitch $patterns]
  }
  set position [place_pin_group $edge Metal3 [pins_matching $patterns] $position $pitch]
  set position [expr {$position + $pin_group_gap}]
}
set last [pins_matching [lindex $east_groups end]]
set last_start [expr {$free_east - [llength $last] * $pin_pitch}]
if {$last_start < $position} {
  error "east pins overlap: the last group starts at $last_start um, below $position um"
}
place_pin_group east Metal3 $last $last_start $pin_pitch

# Scanner region
# The aging scanner, the timestamp SRAM's read data registers and the gates
# that serve only them are held beside the timestamp SRAM: in a strip of
# the notch along its east side, toward the link SRAM whose read data the
# inspection takes, and in a box under it as wide as the SRAM and its halo,
# deep enough for the rest of their area at the region's utilization.
# Buffers of later stages that serve only these cells join them
set members [scanner_cells $block $stamp]
set member_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  if {[dict exists $scan_swap [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
  }
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [macro_box $stamp] stamp_left stamp_bottom stamp_right
set under_right [snap_site [expr {$stamp_right + $macro_halo}]]
set region_top [snap_row [expr {$stamp_bottom - $macro_halo}]]
set notch_left [snap_site [expr {$stamp_right + $macro_halo + $site_width - 0.001}]]
set notch_right [expr {$notch_left + $scanner_notch_width}]
set notch_area [expr {$scanner_notch_width * ($core_top - $region_top)}]
set under_width [expr {$under_right - $core_left}]
set under_depth [expr {ceil(($member_area / $scanner_utilization - $notch_area) / $under_width / $row_height) * $row_height}]
set region_bottom [expr {$region_top - $under_depth}]
set boxes [list [list $core_left $region_bottom $under_right $region_top] [list $notch_left $region_top $notch_right $core_top]]
set region [odb::dbRegion_create $block scanner]
$region setRegionType INCLUSIVE
foreach box $boxes {
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
}
set group [odb::dbGroup_create $region scanner]
foreach inst $members {
  $group addInst $inst
}
puts [format "scanner region: %d cells, %.0f um2, boxes %s um, utilization %.3f" [llength $members] $member_area \
  [join [lmap box $boxes {format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$box}] " and "] \
  [expr {$member_area / ($under_width * $under_depth + $notch_area)}]]
