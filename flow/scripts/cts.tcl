# Clock tree

source flow/scripts/common.tcl
load_corners
read_sdc $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# Put a buffer at each port that meets logic directly, since the sign-off
# asks for one at every port that switches, and keep it through the repairs
set block [ord::get_db_block]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} continue
  set bare [lmap iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {set iterm} else continue
  }]
  if {![llength $bare]} {
    # A level may keep a buffer that an earlier repair put at the port as
    # its port buffer, since the repairs below may take it out again
    if {[info exists keep_port_buffers] && $keep_port_buffers} {
      foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "added $port_buffers port buffers"

# Build the tree from the clock pin
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr {*}[expr {[info exists clock_tree_args] ? $clock_tree_args : {}}]
report_cts -out_file $::env(REPORTS_DIR)/cts.tree.txt

# Delay each earlier clock at its source, one buffer at a time, until its
# registers meet the latest clock's mean latency, since the constraints
# time all clocks as one synchronous family
estimate_parasitics -placement
read_constraints
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean [register_latencies [get_name $clock] slow]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach file [glob -nocomplain $::level_dir/clock_*.tcl] {
  source $file
}
dict for {name latency} $means {
  # A level whose clock procedures bound the chain at each source
  # balances there with them
  if {[llength [info procs balance_source]]} {
    balance_source $name $target -placement
    continue
  }
  set source [get_nets -of_objects [get_property [get_clocks $name] sources]]
  set delays 0
  while {$latency < $target - $clock_balance_tolerance && $delays < 100} {
    set_dont_touch [insert_buffer -buffer_cell $clock_delay_cell -net $source \
      -buffer_name ${name}_delay -net_name ${name}_delay_net]
    estimate_parasitics -placement
    set latency [mean [register_latencies $name slow]]
    incr delays
  }
  puts [format "clock %s: %d delay buffers, mean latency %.3f ns against %.3f ns" $name $delays $latency $target]
}

# Add the level's own steps on the built tree
if {[file exists $::level_dir/cts.tcl]} {
  source $::level_dir/cts.tcl
}

# Repair slew and load, then setup and hold at both corners
read_constraints
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
hold_margins 1
repair_timing -hold -hold_margin $hold_margin
hold_margins 0

# Hold in scan shift, at a level whose clock offsets put a chain's data pin
# behind a register clocked earlier: the shift constraints go over the
# function ones while hold is repaired, then the function ones come back
if {$shift_hold_repair} {
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $::env(SDC_FILE)] $::env(DESIGN_NAME).shift.sdc]
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $hold_margin
  read_constraints
}

# Legalize
join_scanner_group
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $::env(REPORTS_DIR)/cts.skew.txt
report_clock_latency > $::env(REPORTS_DIR)/cts.latency.txt
report_stage cts
save_checkpoint
