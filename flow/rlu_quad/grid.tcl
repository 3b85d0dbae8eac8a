# Partition grid

# Metal1 rails joined straight to TopMetal1 straps, which are the
# partition's supply pins for the top. Metal5 runs along the rails, so it
# cannot take them up, and stays free for signals over the logic
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, up to TopMetal1
# The pitch stays under the 38.8 um of the short VDD! pins at the macro's
# pin edge, so that each of them meets a strap
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
