# Filler cells

source flow/scripts/common.tcl
load_corners

# Fill the gaps of the rows and join the fillers' supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

report_stage fill
save_checkpoint
