# Antenna diodes at the partitions

# Put a diode beside each partition input and beside each gate that a
# partition output drives, because the partition's abstract states no
# antenna values and the check on the top would pass its pins unseen
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $antenna_cell]
set step [expr {round(2 * $dbu)}]
set clearance [expr {round(8 * $dbu)}]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_diode_$::diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}

foreach quad [macros_of rlu_quad] {
  set box [$quad getBBox]
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # Input: beside the pin, outside the routing cell that holds the
    # partition's pins, whose tracks its own wires fill
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {[$pin xMin] <= [$box xMin] ? [$box xMin] - $clearance - [$diode getWidth] : [$box xMax] + $clearance}]
      add_diode $net $x [$pin yMin]
      continue
    }

    # Output: beside each gate that it drives
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [$sink getInst] eq $quad} continue
      lassign [[$sink getInst] getLocation] x y
      add_diode $net [expr {$x + $step}] $y
    }
  }
}
puts "added $diodes diodes at the partitions' pins"

# Legalize them and join their supply pins
global_connect
detailed_placement
check_placement -verbose
