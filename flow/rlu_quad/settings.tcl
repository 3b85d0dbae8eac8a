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

# Pins by interface group and edge
# The east groups run south to north: the lookup ports first, so that they
# face the lookup cluster at the top in both orientations, and the dequeue
# and discard ports last, so that their wires cross the top's spine beside
# the lookup cluster and not through it
set pin_pitch 0.84
set pin_group_gap 6.0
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
