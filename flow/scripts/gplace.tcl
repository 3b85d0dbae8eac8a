# Global placement

source flow/scripts/common.tcl
load_checkpoint
set_routing_layers -signal [join $signal_layers -]

# Place for timing and wire length at the level's density
global_placement -timing_driven -density $place_density -random_seed 1

# Utilization of cells and macros over the core
report_design_area
save_checkpoint
