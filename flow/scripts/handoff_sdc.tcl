# Standalone constraints of a routed level in one mode

source flow/scripts/common.tcl
source flow/scripts/handoff_facts.tcl
load_corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)$corner.spef
}

# Read the project's constraints behind the built tree, noting each fact
facts::wrap
read_constraints
set expected $::facts::facts

# Write them back with every delay and reference pin resolved
set raw $::env(OUT_SDC).raw
write_sdc -digits 6 $raw

# Drop the library from the port drivers, so that a session of any one
# corner finds the driver cell in its own library
set source [open $raw]
set target [open $::env(OUT_SDC) w]
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $target $line
}
close $source
close $target
file delete $raw

# Keep the facts and the slacks for the check of the written file
set out [open $::env(FACTS_FILE) w]
puts $out [list facts $expected figures [facts::slacks]]
close $out
puts "constraints of $::env(SDC_FILE): [facts::summary $expected]"
