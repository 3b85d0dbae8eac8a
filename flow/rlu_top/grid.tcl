# Top grid

# Metal1 rails joined to TopMetal1 straps, under TopMetal2 straps that run
# to the west and east edges, where the chip grid feeds them. The pairs
# of TopMetal1 straps stand close together, so that the first pair fits the
# strip of rows west of the partition column
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset 3.0 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lookup SRAMs: Metal5 straps across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 supply pins joined from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells {rlu_quad}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
