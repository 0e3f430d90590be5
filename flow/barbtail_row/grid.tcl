source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel grid
# The channel's Metal1 rails rise to TopMetal1 straps, and TopMetal2 straps cross the whole row. The TopMetal2 straps
# are the row's supply pins. A TopMetal1 pitch of 27.36 um puts a VDD and a VSS strap across every rail of the 32 um
# wide west and east channels, and a TopMetal2 pitch of 25.2 um puts both nets over the north and south channels.
# At an offset of 2 um no TopMetal2 strap crosses the end of a strip's supply pin only in part, where no via fits.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 27.36 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 25.2 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# strips
# The supply pins of each strip are its TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name strips -macro -cells barbtail -voltage_domains CORE
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

pdngen

check_supplies 1
report_stage 2_3_grid
write_db $::env(BUILD_DIR)/2_3_grid.odb
