set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# one corner
# Only this corner's Liberty is loaded, because with several corners in one session write_timing_model gives every
# view the clock-to-output of the slowest.
set cell_conditions [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_conditions [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_conditions.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_conditions.lib
}

# layout, parasitics and constraints
# The parasitics are read ahead of the constraints, which place the port delays at the mean clock arrival.
read_db $::env(VIEWS_DATABASE)
read_spef $views/barbtail_$corner.spef
source $::env(PROJECT_DIR)/flow/checks.tcl
set clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/barbtail_views.sdc

# timing model
# write_timing_model leaves the constraints' derates out of the model, so the row's derates reach the delay arcs of
# the views but not their setup and hold arcs.
write_timing_model -library_name barbtail_$corner -cell_name barbtail $views/barbtail_$corner.lib
