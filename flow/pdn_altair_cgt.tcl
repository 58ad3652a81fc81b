# Core grid: Metal1 rails along the top's rows, upright TopMetal1 straps over them, and horizontal
# TopMetal2 straps over the whole die, which are the block's supply pins
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 60.0
set top_strap_offset 10.0
set die_strap_width 10.0
set die_strap_pitch 90.0
set die_strap_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $die_strap_width -pitch $die_strap_pitch -offset $die_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across each output buffer's upright Metal4 supply pins, joined up to
# TopMetal1. Three straps over the array, above the periphery at the pin edge, because every Metal5
# track over a buffer is one that the band's east-west wires need.
set sram_strap_width 2.0
set sram_strap_pitch 60.0
set sram_strap_offset 70.0
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes: their TopMetal1 supply pins join the TopMetal2 straps that cross them
define_pdn_grid -name lanes -macro -cells {cgt_lane}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
