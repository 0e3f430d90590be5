source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# scan chains
# Chains 0 to 6 take the clk flops and chain 7 the hclk flops, so no chain crosses a clock. Each domain's flops are
# ordered along a serpentine over 40 um columns, and the core order is cut into seven chains of nearly equal length.
proc serpentine {insts} {
  global dbu
  set column [expr {40 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$x / $column}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return [serpentine $flops]
}
set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]
set chains {}
set chain_length [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}
lappend chains $fabric_flops

# A chain must not end on the first stage of a synchronizer, so such a flop moves off the end.
set chains [lmap flops $chains {
  while {[string match *stage1* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  set flops
}]

set scan_enable [$block findNet scan_en]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
    incr stitched
  }

  # the tie cell that held the output low in the netlist gives way to the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
}
puts "scan: stitched $stitched flops into 8 chains of [join [lmap flops $chains {llength $flops}] {, }]"

# supplies of the buffers that timing-driven placement added
global_connect

# The cells are not yet on their rows, so only the grid and the memories can be checked for supplies.
check_constrained
check_memories
check_supplies 1
report_stage 3_1_global_place [estimate_overflow]
write_db $::env(BUILD_DIR)/3_1_global_place.odb
