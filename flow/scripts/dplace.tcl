# Detailed placement

source flow/scripts/common.tcl
load_checkpoint
set_routing_layers -signal [join $signal_layers -]

# Repair slew, load and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design -case_ports

# Add the level's own cells before legalizing
if {[file exists $::level_dir/dplace.tcl]} {
  source $::level_dir/dplace.tcl
}

# Legalize
join_scanner_group
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_checkpoint
write_def [file rootname $::env(OUT_DB)].def
