# Metal-only edit of the routed partition

source flow/scripts/common.tcl
source flow/scripts/eco_common.tcl
load_checkpoint
set block [ord::get_db_block]
set before [net_snapshot]

# Find an instance by the name that the database writes, escapes included
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

# Move the pins of the edit list
set file [open $::env(METAL_EDIT)]
set moves 0
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 4} {
    error "edit list line not understood: $line"
  }
  lassign $words name pin from to
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [$iterm getNet]
  set was [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$was ne $from} {
    error "$name/$pin is on $was, not on $from"
  }
  $iterm disconnect
  if {$to ne "-"} {
    set target [$block findNet $to]
    if {$target eq "NULL"} {
      error "no net $to"
    }
    # Spare nets are held against repair; lift that for the move alone
    set held [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $held
  }
  puts "moved $name/$pin from $from to $to"
  incr moves
}
close $file

# Remove the nets that the moves left without a pin, and their wires
set removed {}
foreach name [dict keys $before] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  lappend removed $name
  puts "removed net $name"
}

# Nets whose pins changed, for the router
set changed {}
foreach name [changed_nets $before] {
  if {$name ni $removed} {
    lappend changed $name
  }
}
set out [open [file rootname $::env(OUT_DB)].nets w]
puts $out [join $changed \n]
close $out

set figures [list "pin_moves $moves" "nets_changed [llength $changed]" "nets_removed [llength $removed]"]
set out [open $::env(REPORTS_DIR)/edit.rpt w]
puts $out [join $figures \n]
close $out
puts [join $figures \n]
save_checkpoint
