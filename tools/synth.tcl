# Synthesis of one level

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries, slow corner, cells first for the time unit
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Bar the scan twins, which the scan stage puts in, and cells that the flow
# does not place or swap one for one
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the source by name and polarity, so that sign-off
# and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL)
}

# Design
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design

# Keep every clock gate of the source, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "keeping [llength $gates] clock gates of the source"
set_dont_touch $gates
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/synth.v
