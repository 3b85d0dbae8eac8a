# Clock balance on the repaired global route

# Balance axi_clk and the partitions' clock pins on the global route's
# wires once the repairs are done, to the top's clk registers as they will
# arrive once routed, then repair once more round the cells added
source $::level_dir/clock_balance.tcl
global_route -start_incremental
balance_source axi_clk {} -global_routing $clock_route_allowance
balance_partitions -global_routing $clock_route_allowance
repair_design -case_ports -slew_margin $slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
hold_margins 1
repair_timing -hold -hold_margin $hold_margin
hold_margins 0
detailed_placement
global_route -end_incremental -verbose
estimate_parasitics -global_routing
puts [format "clock balance: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
