# Power grid

source flow/scripts/common.tcl
load_checkpoint

# Supply connections of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source $::level_dir/grid.tcl
pdngen

# Every supply pin on its net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_checkpoint
