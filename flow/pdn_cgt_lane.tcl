# Core grid: Metal1 rails along the rows and upright TopMetal1 straps over the whole lane, which
# are the lane's supply pins for the top's TopMetal2 grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 60.0
set top_strap_offset 10.0
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across each SRAM's upright Metal4 supply pins, joined up to TopMetal1
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
