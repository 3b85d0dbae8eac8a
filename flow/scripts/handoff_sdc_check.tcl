# Standalone constraints against the project's

source flow/scripts/common.tcl
source flow/scripts/handoff_facts.tcl
set channel [open $::env(FACTS_FILE)]
set reference [read $channel]
close $channel
set name [file tail $::env(SDC_FILE)]

# Read the file as plain SDC and compare its facts
puts "reading $name as plain SDC"
if {[catch {facts::read_file $::env(SDC_FILE)} message]} {
  set failures [list "not standalone: $message"]
} else {
  set found $message
  set failures [facts::compare [dict get $reference facts] $found constraints]
  puts "found [facts::summary $found]"
}

# Time the level with the file alone and compare the slacks
if {![llength $failures]} {
  puts "timing with $name alone"
  load_corners
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_PREFIX)$corner.spef
  }
  read_sdc $::env(SDC_FILE)
  set failures [facts::compare [dict get $reference figures] [facts::slacks] slacks]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $name: $failure"
  }
  exit 1
}
set counts [dict merge {clock 0 set_input_delay 0 set_output_delay 0 uncertainty 0 exception 0} [facts::summary $found]]
dict set counts delay [expr {[dict get $counts set_input_delay] + [dict get $counts set_output_delay]}]
dict set counts slack [llength [lsearch -all [dict keys [dict get $reference figures]] slack_*]]
set words [lmap {kind one many} {clock clock clocks delay "port delay" "port delays" uncertainty uncertainty uncertainties
  exception exception exceptions slack "port slack" "port slacks"} {
  set count [dict get $counts $kind]
  expr {$count == 1 ? "1 $one" : "$count $many"}
}]
puts "PASS $name: standalone, and the same [join $words {, }] as with the project's constraints"
