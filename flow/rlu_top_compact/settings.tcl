# Top level settings of the compact derivative

# Floorplan
# A 1.25:1 rectangle standing upright, with the partitions in a column on
# the west side and the spine of top logic east of it. The column alone
# sets the height
set die_height_min 0.0
set die_aspect 1.25
set column_margin 17.0
set core_margin {1.92 3.78}
set west_strip 20.16
set channel 40.0
set macro_halo 12.0
set partition_orient {u_quad0 R0 u_quad1 R0 u_quad2 MX u_quad3 MX}

# Lookup cluster: three rows of two SRAMs at mid-height beside the
# column, level-1 banks 0 and 1 in the north row facing the level-0 copies
# across the channel that holds the arbiter and the lanes, banks 2 and 3 in
# the south row facing a channel of their own. The 40 um gap between the
# two SRAMs of each row lets the lanes' wires reach banks 2 and 3
set cluster_channel 120.0
set cluster_channel_south 80.0
set cluster_gap 40.0
set level0_pattern {*u_level0*}
set level1_pattern {*u_level1*}

# Read bus corridor along the spine's east edge, with a station 300 um below
# the north edge, one at mid-height and one 300 um above the south edge
set corridor_width 150.0
set station_offset 300.0
set station_height 240.0
set station_pattern {u_rbus_station%d.*}

# Outline ratio, long side over short side
set outline_ratio 1.25

# Spare-cell islands, by the registers of the units that they serve, with
# the partition's mix, so that a metal-only change can reach the top's
# logic: beside the lookup cluster's lanes and banks, the arbiter, the
# register block with the AXI4-Lite slave, and the timebase
set spare_islands {
  lookup {u_lookup.u_lane* u_lookup.g_bank* u_lookup.g_return* u_lookup.table_stage*}
  arbiter {u_lookup.u_arbiter.*}
  registers {u_register_block.* u_axi_slave.*}
  timebase {u_timebase.*}
}
set spare_mix {
  sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 4 sg13g2_and2_1 2 sg13g2_or2_1 2
  sg13g2_mux2_1 2 sg13g2_buf_2 2 sg13g2_sdfrbp_1 2
}
set spare_ties {low sg13g2_tielo high sg13g2_tiehi}

# Pins by interface group and edge
set pin_pitch 0.84
set bus_pin_pitch 0.96
# The AXI4-Lite ports take the south end of the east edge, below the
# dequeue and discard ports of the south partition. clk and axi_clk enter
# side by side on the east edge at mid-height, beside the lookup cluster,
# halfway between the partitions' clock pins and between u_quad1's and
# u_quad2's dequeue and discard pins
set pin_groups {
  west {hdr*}
  east {s_axi_*}
  east {deq* dsc* clk axi_clk}
  north {rbus_in*}
  south {rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
  south {rbus_out*}
}

# Signal layers
set signal_layers {Metal1 Metal5}

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 30.24
set top_strap_width 4.0
set top_strap_pitch 75.6

# Scan
# Chains 0 and 1 on clk and chain 2 on axi_clk; no chain may end on the
# first stage of a reset synchronizer
set scan_chains {clk {0 1} axi_clk {2}}
set scan_max_length 1500
set scan_band 22.68
set reset_ports {rst_n axi_rst_n}

# Placement
set place_density 0.55

# Clock tree
# The trunk runs north and south from the clock port at mid-height with
# buffers up to 800 um apart, and the partitions' clock pins count with the
# insertion delay that their timing views give. A leaf cluster spans at most
# 100 um, so that none reaches round an SRAM of the lookup cluster, and the
# tree's nets keep the normal spacing
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_buffer_distance 800
set clock_max_skew 0.15
set clock_ndr none

# No clock offsets at the top, so shift hold needs no repair of its own
set shift_hold_repair 0

# Port buffers
# A buffer that the placement's repairs put at a port counts as its port
# buffer and is kept: the tree stage's repairs took out the one on the long
# wire from scan_in[1], which then met its flop directly
set keep_port_buffers 1

# Timing repair
# Repairs keep 0.1 ns of hold slack at every end and 0.15 ns at the SRAMs,
# whose hold times are long: their clock pins take the constraints' hold
# uncertainty of 0.05 ns and 0.05 ns more while the repairs run. Half of
# the margin is for the fast corner's wires, which carry 12% less
# capacitance than the repairs' estimates and took 0.01 to 0.05 ns of hold
# between the nominal extraction and the fast corner's own
set setup_margin 0.1
set hold_margin 0.1
set sram_hold_uncertainty 0.1
set port_hold_margin {}

# Global routing
# No layer keeps tracks back: the lookup cluster walls the spine off at
# mid-height but for the read bus corridor and the gaps between its SRAMs,
# and the strip west of the partitions holds every header port's cells, so
# every track counts there
set layer_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
set antenna_margin 30
set repair_rounds 3

# The repairs on routed wires keep a quarter of each load limit in hand.
# At the common 15%, one buffer of the spine drove 302 fF in sign-off's
# extraction, against its limit of 300
set route_cap_margin 25

# Clock balance
# A chain of at most four delay cells at a clock source or a partition's
# clock pin
set clock_delay_chain 4
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}

# The partitions and axi_clk are balanced to the top's clk registers as
# these will arrive once routed, at the slow and the fast corner: in three
# builds the routed tree reached them 0.07 to 0.11 ns later at both corners
# than the global route's estimate gave, and the partitions' pins as
# estimated. A partition within 0.02 ns of its targets takes no more cells
set partition_balance_tolerance 0.02
set clock_route_allowance {0.09 0.09}

# The strongest buffer at the root and on the trunk: with the stock choice,
# sg13g2_buf_4 cells on the long first nets took up to 0.43 ns a stage, and
# clk reached the top's registers at 2.43 ns
set clock_tree_args {-root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16}
