# macro views
# The stages take the macro's abstract and Liberty from the environment, so that they run on provisional views as well
# as on the committed ones.
set views $::env(PROJECT_DIR)/views
set macro_lef [expr {[info exists ::env(BARBTAIL_LEF)] ? $::env(BARBTAIL_LEF) : "$views/barbtail.lef"}]
set macro_slow_lib [expr {[info exists ::env(BARBTAIL_SLOW_LIB)] ? $::env(BARBTAIL_SLOW_LIB) : "$views/barbtail_slow.lib"}]
set macro_fast_lib [expr {[info exists ::env(BARBTAIL_FAST_LIB)] ? $::env(BARBTAIL_FAST_LIB) : "$views/barbtail_fast.lib"}]

# corners
set platform_dir $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $macro_slow_lib
read_liberty -corner fast $macro_fast_lib

# design
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $macro_lef
  read_verilog $::env(STAGE_INPUT)
  link_design barbtail_row
} else {
  read_db $::env(STAGE_INPUT)
}

# cells kept out of repair, as the platform bars them
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source $::env(PROJECT_DIR)/flow/checks.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
source $::env(PROJECT_DIR)/flow/barbtail_row/checks.tcl
source $::env(PROJECT_DIR)/flow/barbtail_row/repair.tcl

# The clocks are propagated once the strips' clock pins hang on the row's own clock buffers.
set ::clock_tree_built 1
foreach port {clk hclk} {
  foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set ::clock_tree_built 0
    }
  }
}
read_constraints $::env(PROJECT_DIR)/constraints/barbtail_row_func.sdc
source $platform_dir/setRC.tcl
# Clock wires are estimated as Metal5. The trunks run on Metal5 with a wide rule that the estimate does not know, and
# their extracted latency at the slow corner lies within 16 ps of this estimate at every strip (run row_feed). A Metal4
# estimate put the clock 130 ps late at the fast corner, which hold repair then spent as extra delay on every input.
set_wire_rc -clock -layer Metal5

# routing, once the tracks exist
if {[file extension $::env(STAGE_INPUT)] ne ".v"} {
  source $::env(PROJECT_DIR)/flow/routing.tcl
}
