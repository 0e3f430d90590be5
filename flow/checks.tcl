# The macro's stages set ::flow_budgets (flow/load.tcl), and read the flow's own budgets after barbtail_func.sdc.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  if {[info exists ::flow_budgets] && [file tail $sdc] eq "barbtail_func.sdc"} {
    read_sdc $::flow_budgets
  }
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*STA-\d+.* not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names in [file tail $sdc] match nothing:\n[join $unmatched \n]"
  }
}

# Inputs without an input delay are allowed only where the constraints name them as asynchronous inputs, which
# carry a bound instead.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "constraints: check_setup is not clean:\n$log"
  }
  set asynchronous [expr {[info exists ::asynchronous_inputs] ? [lmap port $::asynchronous_inputs {get_name $port}] : {}}]
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set log [utl::teeStringEnd]
  set missing [lmap line [split $log \n] {
    set name [string trim $line]
    expr {$name eq "" || [string match Warning* $name] || $name in $asynchronous ? [continue] : $name}
  }]
  if {[llength $missing]} {
    error "constraints: inputs without an input delay or an asynchronous bound: $missing"
  }
}

proc check_memories {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "memories: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "memories: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "memories: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "memories: $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    error "memories: the design holds none"
  }
}

# Before placement, check_power_grid leaves out the cells, which sit on no row yet.
proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins are not on a supply net, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "supplies: $net fails check_power_grid: $message"
    }
  }
}

# pdngen checks no grid against another, so the core Metal5 straps are checked here against the stacks of the rails.
# Each pair of VDD and VSS shapes on Metal5 must keep the tech's spacing for the wider of the two and their parallel
# run, and each Metal5 strap needs a via at every full crossing of a TopMetal1 strap of its net.
proc check_supply_metal5 {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal5 [$tech findLayer Metal5]
  set top_metal1 [$tech findLayer TopMetal1]
  set dbu [$block getDbUnitsPerMicron]
  set shapes [dict create VDD {} VSS {}]
  set crossings [dict create VDD {} VSS {}]
  set joins [dict create VDD {} VSS {}]
  set straps {}

  # shapes by net
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {$metal5 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
            continue
          }
          if {[$via getTopLayer] eq $top_metal1} {
            dict lappend joins $net $rect
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $metal5} {
              dict lappend shapes $net [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $top_metal1 && [$box getWireShapeType] eq "STRIPE"} {
          dict lappend crossings $net $rect
        } elseif {[$box getTechLayer] eq $metal5} {
          dict lappend shapes $net $rect
          if {[$box getWireShapeType] eq "STRIPE"} {
            lappend straps [list $net {*}$rect]
          }
        }
      }
    }
  }

  # VSS shapes by tile
  set tile [expr {50 * $dbu}]
  set reach [$metal5 findV55Spacing [expr {100 * $dbu}] [expr {100 * $dbu}]]
  set tiles [dict create]
  set ground [dict get $shapes VSS]
  set index 0
  foreach rect $ground {
    lassign $rect x1 y1 x2 y2
    for {set column [expr {($x1 - $reach) / $tile}]} {$column <= ($x2 + $reach) / $tile} {incr column} {
      for {set row [expr {($y1 - $reach) / $tile}]} {$row <= ($y2 + $reach) / $tile} {incr row} {
        dict lappend tiles $column,$row $index
      }
    }
    incr index
  }

  # spacing between the nets
  set faults {}
  foreach rect [dict get $shapes VDD] {
    lassign $rect x1 y1 x2 y2
    set near {}
    for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
      for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile} {incr row} {
        if {[dict exists $tiles $column,$row]} {
          lappend near {*}[dict get $tiles $column,$row]
        }
      }
    }
    foreach other [lsort -integer -unique $near] {
      lassign [lindex $ground $other] u1 v1 u2 v2
      set gap_x [expr {max($u1 - $x2, $x1 - $u2)}]
      set gap_y [expr {max($v1 - $y2, $y1 - $v2)}]
      if {$gap_x < 0 || $gap_y < 0} {
        set distance [expr {max($gap_x, $gap_y)}]
        set run [expr {-min($gap_x, $gap_y)}]
      } else {
        set distance [expr {hypot($gap_x, $gap_y)}]
        set run 0
      }
      set width [expr {max(min($x2 - $x1, $y2 - $y1), min($u2 - $u1, $v2 - $v1))}]
      if {$distance < [$metal5 findV55Spacing $width $run]} {
        set place [format "(%.3f, %.3f)" [expr {double(max($x1, $u1)) / $dbu}] [expr {double(max($y1, $v1)) / $dbu}]]
        lappend faults [expr {$distance <= 0 ? "short at $place" : "[format %.3f [expr {$distance / $dbu}]] um at $place"}]
      }
    }
  }

  # vias to TopMetal1
  # A TopMetal1 strap that only clips the end of a Metal5 strap needs no via there, as long as the strap has one
  # elsewhere.
  set open {}
  foreach strap $straps {
    lassign $strap net x1 y1 x2 y2
    set joined 0
    foreach crossing [dict get $crossings $net] {
      lassign $crossing u1 v1 u2 v2
      if {$u2 <= $x1 || $u1 >= $x2 || $v2 <= $y1 || $v1 >= $y2} {
        continue
      }
      set found 0
      foreach via [dict get $joins $net] {
        lassign $via p1 q1 p2 q2
        if {$p1 < min($x2, $u2) && $p2 > max($x1, $u1) && $q1 < min($y2, $v2) && $q2 > max($y1, $v1)} {
          set found 1
          break
        }
      }
      if {$found} {
        incr joined
      } elseif {$u1 >= $x1 && $u2 <= $x2 && $v1 <= $y1 && $v2 >= $y2} {
        lappend open [format "%s at (%.3f, %.3f)" $net [expr {($u1 + $u2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
      }
    }
    if {!$joined} {
      lappend open [format "%s strap at (%.3f, %.3f) with no via" $net [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }

  puts [format "supply metal5: %d VDD and %d VSS shapes, %d straps, %d spacing faults, %d crossings without a via" \
    [llength [dict get $shapes VDD]] [llength $ground] [llength $straps] [llength $faults] [llength $open]]
  if {[llength $faults]} {
    error "supply metal5: [llength $faults] pairs of VDD and VSS shapes under the spacing rule, first\
      [join [lrange $faults 0 4] {, }]"
  }
  if {[llength $open]} {
    error "supply metal5: [llength $open] Metal5 straps or crossings without a via to TopMetal1, first\
      [join [lrange $open 0 4] {, }]"
  }
}
