# Clock balance on the routed wires

# Balance axi_clk and the partitions' clock pins again on the global
# route's wires, within the chains' bound, the partitions to the top's
# registers as they will arrive once routed
source $::level_dir/clock_balance.tcl
balance_source axi_clk [mean [register_latencies clk slow]] -global_routing
balance_partitions -global_routing $clock_route_allowance
