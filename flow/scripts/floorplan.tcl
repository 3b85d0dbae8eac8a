# Floorplan

source flow/scripts/common.tcl

# Libraries and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Outline, rows, tracks, macros and pins of the level
source $::level_dir/floorplan.tcl

report_design_area
save_checkpoint
