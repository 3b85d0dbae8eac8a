# Clock balance on the routed wires

# Balance axi_clk and the partitions' clock pins again on the global
# route's wires, because the top's clk registers arrive about 0.4 ns later
# there than the placement's estimate at the tree stage gave
source flow/rlu_top/clock_balance.tcl
balance_axi_clock -global_routing
balance_partitions -global_routing
