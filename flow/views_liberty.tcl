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
# write_timing_model leaves the constraints' derates out of the model, and the row's derates reach only the delay arcs
# of the views. Each setup and hold arc therefore gets what the derates add to the worst path of its port, measured
# here once with the derates of the constraints and once at 1.0.
set model $views/barbtail_${corner}_model.lib
write_timing_model -library_name barbtail_$corner -cell_name barbtail $model

# derated checks
# The resets keep their arcs as written, because these stand for delay bounds and recovery checks, not for register
# setup and hold.
source $::env(PROJECT_DIR)/flow/views_derate.tcl
set checks [model_checks $model {rst_n hresetn}]
# The model's checks start at an unclocked input, so no reconvergence credit may enter the margins.
set sta_crpr_enabled 0
set derated [check_margins $checks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set nominal [check_margins $checks]

# steps
set steps [dict map {arc margin} $derated {expr {$margin - [dict get $nominal $arc]}}]
dict for {arc step} $steps {
  puts [format "views: %-24s %-5s %-5s %-4s %-4s %+.4f ns" {*}$arc $step]
  if {$step < 0.0} {
    error "views: the derates lower the [lindex $arc 2] arc of [lindex $arc 0]"
  }
}
write_derated_model $model $views/barbtail_$corner.lib $steps
file delete $model
