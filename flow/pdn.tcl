# Tillite-MVR power grid
source flow/stage.tcl
load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails feed TopMetal1 straps, which are also the block's supply pins, and Metal5
# straps cross the TopMetal1 ones. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Metal5 runs parallel to the rails. Its straps sit in the middle of a row (an offset of
# 5.5 rows, a pitch of 20), since a strap over a rail of the other net blocks every via
# from that rail and pdngen then fails with PDN-0179.
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -offset 20.79
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAMs' supply pins are upright Metal4 stripes along their pin edge, so dense Metal5
# straps cross them there and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 10.08 -offset 2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply checks
check_supplies -floorplan

save_stage 3_pdn
