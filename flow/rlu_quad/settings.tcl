# Port-quad partition settings

# Floorplan
# The outline is a 2:1 rectangle lying flat, its core sized for the
# starting utilization of cells and macros after global placement
set core_utilization 0.53
set utilization_tolerance 0.02
set core_aspect 0.5
set core_margin {10.08 11.34}
set macro_halo 12.0

# Outline ratio, long side over short side
set outline_ratio 2.0

# Scanner region beside the timestamp SRAM, by the names of its registers.
# Its utilization at the floorplan leaves room for the spare island, the
# buffers that join later and an ECO of the scanner's size. The strip in
# the notch is 158 sites wide, so that it reaches no farther than 88 um
# east of the SRAM
set scanner_patterns {u_aging.* u_stamp_sram.*}
set scanner_macro RM_IHPSG13_1P_512x16_c2_bm_bist
set scanner_utilization 0.45
set scanner_notch_width 75.84

# Spare-cell islands, by the registers of the units that they serve, and
# the mix of each island: about 1% of the partition's cells in all
set spare_islands {
  scanner {u_aging.*}
  header {u_header.*}
  link {u_link_sched.*}
  dequeue {u_dequeue.* u_discard.* u_regs.*}
  queues {u_queue_state.* u_enqueue.*}
}
set spare_mix {
  sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 4 sg13g2_and2_1 2 sg13g2_or2_1 2
  sg13g2_mux2_1 2 sg13g2_buf_2 2 sg13g2_sdfrbp_1 2
}
set spare_ties {low sg13g2_tielo high sg13g2_tiehi}

# Pins by interface group and edge
# The east groups run south to north: the lookup ports first, so that they
# face the lookup cluster at the top in both orientations, and the dequeue
# and discard ports last, so that their wires cross the top's spine beside
# the lookup cluster and not through it
set pin_pitch 0.84
set pin_group_gap 6.0

# The lookup group takes every sixth track. At 0.84 um the top's global
# route ran one track short beside these pins, where the partition's
# obstruction leaves each routing cell at its edge two to four free tracks,
# and at 1.68 um a cell of 7.2 um still held five pins
set group_pitch {{lkq_* lkr_*} 2.52}
set pin_groups {
  west {hdr_in_valid hdr_in_data* hdr_in_ready hdr_out_valid hdr_out_data* hdr_out_ready}
  east {lkq_* lkr_*}
  east {clk rst_n}
  east {cfg_req_* cfg_rsp_* tb_time*}
  east {scan_en test_mode scan_in* scan_out*}
  east {deq_* dsc_*}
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
# Chains of each clock, by scan port index
set scan_chains {clk {0 1 2}}
set scan_max_length 1500
set scan_band 22.68
set reset_ports {}

# Placement
set place_density 0.62

# Clock tree
# The kit's fanout limit of 8 binds the tree too, and a leaf cluster spans
# at most 100 um, so that none reaches round an SRAM. Buffers on the way
# from the clock pin stand up to 800 um apart: at 160 um the tree took 17
# levels and 2.5 ns, at 800 um 7 levels and 1.4 ns, which the top's tree
# then has to match
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_buffer_distance 800
set clock_max_skew 0.15
set clock_ndr half

# The registers that take the link SRAM's read data are clocked this much
# after the SRAM port's clock pin (the specification's clock offsets), and
# the chains through them get hold repair in shift as well
set link_read_offset 0.30
set shift_hold_repair 1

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

# The header ports keep 0.3 ns more hold slack than their budget, because
# the top's strip west of the partitions has no room for delay cells
set port_hold_margin {hdr_* 0.3}

# Global routing
# Metal2 and Metal3 keep half their tracks or a little less back for the
# pins and the detailed router's detours; the flat-block values of 0.65 and
# 0.5 left single routing cells over capacity in the dense logic
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_margin 30
set repair_rounds 3
