source $::env(PROJECT_DIR)/flow/load.tcl

# scan flops
# Every flop becomes its scan twin now, before the grid, because scan_replace crashes once the grid exists. The eight
# chains are stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, first [lrange $plain 0 4]"
}

# test enables of the synthesized clock gates
# Synthesis ties the test enable of the gates that it adds for register groups low. They take scan_en, as the gates
# of the RTL do, so that their flops shift with the clock gated off.
set block [ord::get_db_block]
set scan_enable NULL
set tied {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SCE]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
    lappend tied $pin
  } elseif {$scan_enable eq "NULL"} {
    set scan_enable [$pin getNet]
  }
}
if {$scan_enable eq "NULL" || ![llength $tied]} {
  error "scan: no clock gate on scan_en or none tied low"
}
set ties {}
foreach pin $tied {
  set net [$pin getNet]
  dict set ties [[$net getFirstOutput] getInst] 1
  $pin disconnect
  $pin connect $scan_enable
}
foreach tie [dict keys $ties] {
  set net [[$tie findITerm L_LO] getNet]
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: [llength $tied] synthesized clock gates moved to [$scan_enable getName]"
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] ne $scan_enable} {
    error "scan: the test enable of [$inst getName] is not on scan_en"
  }
}

report_stage 2_3_scan
write_db $::env(BUILD_DIR)/2_3_scan.odb
