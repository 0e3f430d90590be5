# A list from find_timing_paths is freed by the next call, so each one is read before the next call.
proc clk_slack {} {
  set worst [find_timing_paths -path_group clk -corner slow -group_path_count 1]
  if {![llength $worst]} {
    return [list n/a 0.0]
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group clk -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list $wns $tns]
}

# At four microns a pixel the picture of the whole macro is about 530 pixels wide and stays near 100 kB.
proc save_picture {file} {
  save_image -resolution 4.0 $file
}

# Prints and keeps the figures of a stage (utilization, placed cells, slack on clk at the slow corner and the
# routing overflow, where the stage has an estimate of it) with a picture of the macro.
proc report_stage {stage {overflow n/a}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }
  lassign [clk_slack] wns tns

  set lines [list \
    [format "stage            %s" $stage] \
    [format "core_area_um2    %.0f" $core_area] \
    [format "cell_area_um2    %.0f" $cell_area] \
    [format "macro_area_um2   %.0f" $macro_area] \
    [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "cells            %d" $cells] \
    [format "placed_cells     %d" $placed] \
    [format "clk_wns_ns       %s" [expr {$wns eq "n/a" ? $wns : [format %.3f $wns]}]] \
    [format "clk_tns_ns       %.3f" $tns] \
    [format "overflow         %s" $overflow]]
  set file [open $::env(BUILD_DIR)/reports/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  save_picture $::env(BUILD_DIR)/reports/$stage.png
}

# A global route that is allowed to overflow gives the overflow estimate of a placed stage.
proc estimate_overflow {} {
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations 20 -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
    error "report: no congestion total in the global route log"
  }
  return $overflow
}
