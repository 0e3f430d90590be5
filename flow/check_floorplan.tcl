set floorplan_db $::env(FLOORPLAN_DATABASE)
set placed_db $::env(PLACED_DATABASE)
set failures 0

proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}

# utilization at floorplan
# The core width is rounded up to whole sites, which leaves the utilization just under 56%.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start [utilization [[$floorplan getChip] getBlock]]
judge utilization [expr {$start >= 55.0 && $start <= 56.05}] [format "%.2f%% of the core at floorplan, target 56%%" $start]

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts [format "INFO placed utilization %.2f%%" [utilization $block]]

# memory orientation and sides
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
judge memories [expr {[llength $memories] == 6}] "[llength $memories] memories"
foreach inst $memories {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]

  # the side of the memory that holds its signal pins
  set pins_x 0
  set pins_y 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      incr pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
      incr pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set facing [expr {abs($pins_x) > abs($pins_y) ? ($pins_x > 0 ? "east" : "west") : ($pins_y > 0 ? "north" : "south")}]

  set plain_name [string map {\\ ""} $name]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set west [expr {[$box xMin] == [$core xMin]}]
    set east [expr {[$box xMax] == [$core xMax]}]
    set lower [expr {[$box yMax] <= $core_centre_y}]
    set upper [expr {[$box yMin] >= $core_centre_y}]
    set side [expr {$west ? "west" : ($east ? "east" : "inside")}]
    set half [expr {$lower ? "lower" : ($upper ? "upper" : "middle")}]
    set upright [expr {$orient in {R90 R270 MXR90 MYR90}}]
    set inward [expr {($west && $facing eq "east") || ($east && $facing eq "west")}]
    judge orientation/$name [expr {$upright && $inward}] "$orient against the $side edge, pins facing $facing"
    if {[string match *integral_bank* $name]} {
      set expected [expr {[string match {*bank\[0\]*} $plain_name] ? "west" : "east"}]
      judge side/$name [expr {$lower && $side eq $expected}] "integral bank in the $half half on the $side edge, expected the lower half on the $expected edge"
    } else {
      judge side/$name [expr {$upper && $side ne "inside"}] "statistics bank in the $half half on the $side edge"
    }
  } else {
    set north [expr {[$box yMax] == [$core yMax]}]
    judge orientation/$name [expr {$orient eq "R0" && $north && $facing eq "south"}] "$orient, [expr {$north ? "against" : "off"}] the north edge, pins facing $facing"
  }
}

# placement
set unplaced 0
foreach cell [$block getInsts] {
  if {![$cell isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# keep-outs
# No row may come within 20 um of a memory, nor may a cell once the cells sit on their rows. A globally placed
# database is held to the rows alone.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set off_row 0
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ![dict exists $row_ys [lindex [$cell getLocation] 1]]} {
    incr off_row
  }
}
set keep_out [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst $memories {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $keep_out}]
  set ly [expr {[$box yMin] - $keep_out}]
  set ux [expr {[$box xMax] + $keep_out}]
  set uy [expr {[$box yMax] + $keep_out}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
      incr rows
    }
  }
  set intruders 0
  foreach cell [expr {$off_row ? {} : [$block getInsts]}] {
    set cell_box [$cell getBBox]
    if {![[$cell getMaster] isBlock] && [$cell_box xMin] < $ux && [$cell_box xMax] > $lx && [$cell_box yMin] < $uy && [$cell_box yMax] > $ly} {
      incr intruders
    }
  }
  set cells_text [expr {$off_row ? "cells not yet on rows" : "$intruders cells"}]
  judge keep_out/[$inst getName] [expr {$rows == 0 && $intruders == 0}] "$rows rows and $cells_text within 20 um"
}

# chain channel
# The gap between the upright memories on each side must be at least 110 um high.
foreach side {west east} {
  set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  set lower_top [$core yMin]
  set upper_bottom [$core yMax]
  foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] != $edge && [$box xMax] != $edge} {
      continue
    }
    if {[$box yMax] <= $core_centre_y} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
  }
  set channel($side) [list $lower_top $upper_bottom]
  set height [microns [expr {$upper_bottom - $lower_top}]]
  judge channel/$side [expr {$height >= 110.0}] [format "%.2f um between the upright memories" $height]
}

# pin sides
proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign [pin_box $bterm] lx ly ux uy layer
  set edge [expr {$lx <= [$die xMin] ? "west" : $ux >= [$die xMax] ? "east" : $ly <= [$die yMin] ? "south" : $uy >= [$die yMax] ? "north" : "inside"}]
  set expected [expr {[string match west_* $name] ? "west" : [string match east_* $name] ? "east" : [string match depth_* $name] ? "south" : "north"}]
  if {$edge ne $expected} {
    lappend wrong "$name $edge"
  }
}
judge pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "wrong side: [lrange $wrong 0 9]" : "chain west and east, depth south, the rest north"}]

# matched chain pins
# Every west pin sits inside the channel on Metal3, at exactly the height of its east twin.
set unmatched {}
set chain_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match west_* $name]} {
    continue
  }
  incr chain_pins
  set twin [$block findBTerm [string map {west_ east_} $name]]
  if {$twin eq "NULL" || ![llength [$bterm getBPins]] || ![llength [$twin getBPins]]} {
    lappend unmatched "$name has no placed twin"
    continue
  }
  lassign [pin_box $bterm] lx ly ux uy layer
  lassign [pin_box $twin] twin_lx twin_ly twin_ux twin_uy twin_layer
  lassign $channel(west) west_bottom west_top
  lassign $channel(east) east_bottom east_top
  if {$ly != $twin_ly || $uy != $twin_uy || $layer ne "Metal3" || $twin_layer ne "Metal3"} {
    lappend unmatched "$name at [microns $ly] on $layer, twin at [microns $twin_ly] on $twin_layer"
  } elseif {$ly < $west_bottom || $uy > $west_top || $ly < $east_bottom || $uy > $east_top} {
    lappend unmatched "$name outside the channel"
  }
}
judge chain_pins [expr {$chain_pins == 60 && ![llength $unmatched]}] [expr {[llength $unmatched] ? [lrange $unmatched 0 5] : "$chain_pins west pins level with their east twins on Metal3"}]

# routing layers
set top [[ord::get_db_tech] findLayer Metal5]
set max_layer [$block getMaxRoutingLayer]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {($supply && [$layer getName] ne "TopMetal1") || (!$supply && [$layer getRoutingLevel] > [$top getRoutingLevel])} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend high "[$net getName] strap on TopMetal2"
      }
    }
  }
}
judge routing_layers [expr {$max_layer > 0 && $max_layer <= [$top getRoutingLevel] && ![llength $high]}] \
  "signals up to routing level $max_layer (Metal5 is [$top getRoutingLevel]), supply pins on TopMetal1, nothing on TopMetal2 [lrange $high 0 5]"

# scan chains
# Each chain runs from scan_in[i] through scan flops to scan_out[i]. Chains 0 to 6 hold clk flops, chain 7 the
# hclk flops, and every flop is on a chain.
set platform_dir $::env(PLATFORM_DIR)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  }
}
# Buffers that repair put on a chain net are followed to the flop or port behind them.
proc chain_step {net} {
  set waiting [list $net]
  set seen {}
  set found {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend found flop $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set on_chain {}
set chains 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $flops} {
    set next "NULL"
    foreach {kind item} [chain_step $net] {
      if {$kind eq "port" && $item eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$kind eq "flop"} {
        dict set on_chain [$item getName] $chain
        lappend clocks [expr {[dict exists $domain [$item getName]] ? [dict get $domain [$item getName]] : "none"}]
        set next [[$item findITerm Q] getNet]
        incr length
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == 7 ? "hclk" : "clk"}]
  if {$ended && $length > 0 && $clocks eq $expected} {
    incr chains
  }
  lappend lengths "$length ($clocks)"
}
judge scan_chains [expr {$chains == 8 && [dict size $on_chain] == $flops}] \
  "$chains of 8 chains whole and single-clock, [dict size $on_chain] of $flops scan flops on them, lengths [join $lengths {, }]"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
