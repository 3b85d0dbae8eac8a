# Top level settings

# Floorplan
# A 1.25:1 rectangle standing upright, with the partitions in a column on
# the west side and the spine of top logic east of it
set die_height_min 2840.0
set die_aspect 1.25
set column_margin 17.0
set core_margin {1.92 3.78}
set west_strip 20.16
set channel 40.0
set macro_halo 12.0
set partition_orient {u_quad0 R0 u_quad1 R0 u_quad2 MX u_quad3 MX}

# Lookup cluster: the level-0 copies in the middle with the arbiter in the
# channel between the two rows, and the level-1 banks on either side
set cluster_channel 120.0
set cluster_gap 12.0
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

# Pins by interface group and edge
set pin_pitch 0.84
set bus_pin_pitch 0.96
# The AXI4-Lite ports take the south end of the east edge, below the
# dequeue and discard ports of the south partition
set pin_groups {
  west {hdr*}
  east {s_axi_*}
  east {deq* dsc*}
  north {rbus_in*}
  south {clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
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
# The trunk runs up the spine from the south edge with buffers up to
# 800 um apart, and the partitions' clock pins count with the insertion
# delay that their timing views give. A leaf cluster spans at most 100 um,
# so that none reaches round an SRAM of the lookup cluster, and the tree's
# nets keep the normal spacing, which the crowded spine can't spare
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_buffer_distance 800
set clock_max_skew 0.15
set clock_ndr none

# No clock offsets at the top, so shift hold needs no repair of its own
set shift_hold_repair 0

# Port buffers
# A buffer that the placement's repairs put at a port counts as its port
# buffer and is kept: the tree stage's repairs took out the one on rst_n,
# which then met the synchronizer's first stage directly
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
