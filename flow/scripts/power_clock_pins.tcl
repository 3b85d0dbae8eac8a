# Clock-pin share of register and clock-gate power

# Read a signed-off layout with its typical parasitics, as the sign-off's
# power step read it
namespace eval ::so {}
set run $::env(SIGNOFF_RUN)
read_liberty $::env(TYP_LIB)
foreach lib [lsort [glob $run/power/*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/typ_1p20V_25C.spef] 1]
read_spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Registers and clock gates
set clocked {}
foreach inst [get_cells *] {
  if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [get_property $inst ref_name]]} {
    lappend clocked $inst
    set is_clocked([get_full_name $inst]) 1
  }
}

# Take the workload's activity of every pin, but still each pin of theirs
# other than the clock, keeping its state, so that their power is what the
# clock pin draws and leakage
set file [open $run/activity/activity.tcl]
foreach line [split [read $file] \n] {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)]} continue
  lassign $::so::activity($name) density duty
  set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {[info exists is_clocked($inst)] && ![get_property $pin is_clock]} {
    set density 0
  }
  sta::set_power_pin_activity $pin $density $duty
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# Write each one's clock-pin power
set scene [sta::cmd_scene]
set out [open $::env(OUT_TSV) w]
puts $out "instance\tcell\tclock_pin_w"
foreach inst $clocked {
  set power [sta::instance_power $inst $scene]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [expr {[lindex $power 0] + [lindex $power 2]}]] \t]
}
close $out
puts "registers and clock gates: [llength $clocked]"
