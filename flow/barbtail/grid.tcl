source $::env(PROJECT_DIR)/flow/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join the TopMetal1 straps through via stacks. The TopMetal1 straps are the supply pins, which the chip
# meets from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# core Metal5 straps
# The Metal5 straps form a grid of their own that joins TopMetal1 only. In the grid of the rails, pdngen takes a
# horizontal strap over the rails for a gap in their connections and refuses the grid (PDN-0179).
# pdngen checks this grid against none of the rails' stacks, whose Metal5 landings reach 0.31 um either side of a
# rail. The offset of five and a half rows sets every strap midway between two rails, 0.58 um clear of both nets.
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# upright memories
# Turned by 90 degrees, the Metal4 supply pins of a 512x64 run east to west. Metal5 straps lie along them and the
# TopMetal1 straps cross both.
define_pdn_grid -name upright_memories -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R90 R270} \
  -voltage_domains CORE
add_pdn_stripe -grid upright_memories -layer Metal5 -width 2.0 -pitch 11.24 -offset 1.0
add_pdn_connect -grid upright_memories -layers {Metal4 Metal5}
add_pdn_connect -grid upright_memories -layers {Metal5 TopMetal1}

# north memories
# Unturned, the Metal4 supply pins run north to south, so Metal5 straps cross them and join them to the TopMetal1
# straps.
define_pdn_grid -name north_memories -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -orient R0 -voltage_domains CORE
add_pdn_stripe -grid north_memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid north_memories -layers {Metal4 Metal5}
add_pdn_connect -grid north_memories -layers {Metal5 TopMetal1}

pdngen

check_supply_metal5
check_supplies 1
report_stage 2_4_grid
write_db $::env(BUILD_DIR)/2_4_grid.odb
