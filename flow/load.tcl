# corners
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# design
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design barbtail
} else {
  read_db $::env(STAGE_INPUT)
}

# cells kept out of repair, as the platform bars them
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# budgets that the stages read after the macro's constraints (constraints/barbtail_flow.sdc)
set ::flow_budgets $::env(PROJECT_DIR)/constraints/barbtail_flow.sdc
source $::env(PROJECT_DIR)/flow/checks.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
read_constraints $::env(PROJECT_DIR)/constraints/barbtail_func.sdc
source $platform_dir/setRC.tcl

# routing, once the tracks exist
if {[file extension $::env(STAGE_INPUT)] ne ".v"} {
  source $::env(PROJECT_DIR)/flow/routing.tcl
}
