# Antenna diodes at the memories
# The kit's antenna rules count a diode or a driver only from the metal that joins it, and they count the wires and
# gates inside a memory's layout, which check_antennas and repair_antennas judge only from the memory's LEF. A route
# into a memory input that meets its driver only on a high layer, and a route from a memory output that meets the
# gates it drives only on the memory pin's layer, can therefore break the rules in the GDS while check_antennas
# passes. So each memory input takes a diode beside its pin, and each gate that a memory output drives takes a diode
# beside the gate, before such a net is routed; the router then joins the diode on the lowest layers.

set ::diode_cell sg13g2_antennanp
# A diode stands beside a pin when it lies within a reach of the row site nearest to the pin: 25 um for a memory
# input, where the pins may stand closer than the diodes' width and take several rows or columns of sites, and 10 um
# for a gate. Rows end 20 um from a memory, and where two memories' keep-outs meet, the nearest site to a memory pin
# can lie much further.
set ::diode_reach(memory) 50.0
set ::diode_reach(gate) 10.0

proc diode_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list $x $y]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# The pins that need a diode beside them, as pairs of an instance pin and its kind: memory for a memory input, gate
# for a cell input on a net that a memory output drives.
proc diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![is_signal_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm memory]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![is_diode $load_inst]} {
            lappend targets [list $load gate]
          }
        }
      }
    }
  }
  return $targets
}

# The distance from a point to the nearest row site, in database units.
proc nearest_site {x y} {
  set nearest {}
  foreach segment $::diode_segments {
    lassign $segment row_x row_y site_width count top
    set right [expr {$row_x + $count * $site_width}]
    set dx [expr {$x < $row_x ? $row_x - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {$y < $row_y ? $row_y - $y : ($y > $top ? $y - $top : 0)}]
    if {$nearest eq {} || $dx + $dy < $nearest} {
      set nearest [expr {$dx + $dy}]
    }
  }
  return $nearest
}

# The reach of a pin of the given kind, in database units.
proc diode_reach {iterm kind} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [diode_point $iterm] x y
  return [expr {[nearest_site $x $y] + round($::diode_reach($kind) * $dbu)}]
}

# Whether a diode on the pin's net stands within the reach of its kind. The rows must have been read (diode_rows).
proc diode_beside {iterm kind} {
  set reach [diode_reach $iterm $kind]
  lassign [diode_point $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || ![$inst isPlaced]} {
      continue
    }
    lassign [diode_point $other] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# The targets without a diode beside them.
proc missing_diodes {} {
  diode_rows
  set missing {}
  foreach target [diode_targets] {
    lassign $target iterm kind
    if {![diode_beside $iterm $kind]} {
      lappend missing $target
    }
  }
  return $missing
}

# Site occupancy of the rows, for the diodes' slots: each row segment keeps a list with 0 for a free site, 1 for a
# site under a cell that legalisation may move, 2 for a site under a gate that needs a diode and 3 for a site under
# a fixed cell or a diode.
proc diode_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set count [$row getSiteCount]
    dict lappend rows [$box yMin] [list [$box xMin] $site_width $count [$box yMax] [$row getOrient]]
  }
  set ::diode_segments {}
  set ::diode_sites {}
  set ::diode_row_ys {}
  set ::diode_row_first {}
  foreach y [lsort -integer [dict keys $rows]] {
    lappend ::diode_row_ys $y
    lappend ::diode_row_first [llength $::diode_segments]
    foreach segment [dict get $rows $y] {
      lassign $segment x site_width count top orient
      lappend ::diode_segments [list $x $y $site_width $count $top $orient]
      lappend ::diode_sites [lrepeat $count 0]
    }
  }
  lappend ::diode_row_first [llength $::diode_segments]
}

# The rows' site occupancy, from the placed cells.
proc diode_occupancy {} {
  diode_rows
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set fixed [expr {[$inst getPlacementStatus] ne "PLACED" || [is_diode $inst]}]
    mark_sites [$inst getBBox] [expr {$fixed ? 3 : 1}]
  }
}

# The indices of the row segments whose rows start from y_min up to below y_max.
proc segments_between {y_min y_max} {
  set row [expr {max(0, [lsearch -sorted -integer -bisect $::diode_row_ys $y_min])}]
  set indices {}
  while {$row < [llength $::diode_row_ys] && [lindex $::diode_row_ys $row] < $y_max} {
    for {set index [lindex $::diode_row_first $row]} {$index < [lindex $::diode_row_first [expr {$row + 1}]]} {incr index} {
      lappend indices $index
    }
    incr row
  }
  return $indices
}

# Marks the sites under a box with the given value, keeping the higher value where one is set.
proc mark_sites {box value} {
  foreach index [segments_between [$box yMin] [$box yMax]] {
    set segment [lindex $::diode_segments $index]
    lassign $segment x y site_width count top
    if {[$box yMin] < $top && [$box yMax] > $y && [$box xMin] < $x + $count * $site_width && [$box xMax] > $x} {
      set first [expr {max(0, ([$box xMin] - $x) / $site_width)}]
      set last [expr {min($count, ([$box xMax] - $x + $site_width - 1) / $site_width)}]
      set sites [lindex $::diode_sites $index]
      lset ::diode_sites $index {}
      for {set site $first} {$site < $last} {incr site} {
        if {[lindex $sites $site] < $value} {
          lset sites $site $value
        }
      }
      lset ::diode_sites $index $sites
    }
  }
}

# The free slot for a diode nearest to a point within a reach, all in database units, as {x y orientation} or {} if
# none, the orientation being the row's. A slot
# over cells that legalisation may move costs 3 um more than a free one, so that the diode takes free sites where
# it can, and one over a gate that needs a diode 20 um more, since legalisation would move that gate away from its
# own diode.
proc diode_slot {x y reach width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved_cost [expr {3 * $dbu}]
  set gate_cost [expr {20 * $dbu}]
  set best {}
  set best_cost {}
  foreach index [segments_between [expr {$y - $reach - $height}] [expr {$y + $reach}]] {
    set segment [lindex $::diode_segments $index]
    lassign $segment row_x row_y site_width count top orient
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set sites_wide [expr {($width + $site_width - 1) / $site_width}]
    set first [expr {max(0, ($x - $reach + $dy - $width / 2 - $row_x) / $site_width)}]
    set last [expr {min($count - $sites_wide, ($x + $reach - $dy - $width / 2 - $row_x) / $site_width + 1)}]
    set sites [lindex $::diode_sites $index]
    for {set site $first} {$site <= $last} {incr site} {
      set slot_x [expr {$row_x + $site * $site_width}]
      set cost [expr {abs($slot_x + $width / 2 - $x) + $dy}]
      if {$cost > $reach} {
        continue
      }
      set taken [tcl::mathfunc::max {*}[lrange $sites $site [expr {$site + $sites_wide - 1}]]]
      if {$taken == 3} {
        continue
      }
      incr cost [expr {$taken == 2 ? $gate_cost : ($taken == 1 ? $moved_cost : 0)}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best [list $slot_x $row_y $orient]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Places a diode beside every target that has none, in the free slot nearest to the pin within the reach of its
# kind, and fixes it there (FIRM), so that detailed_placement moves any cell under it rather than the diode. A gate
# that legalisation moves away from its diode gets another in the next round, up to five rounds. Returns the count
# of diodes placed, and stops with an error where no slot is left within a pin's reach.
proc place_memory_diodes {} {
  set count 0
  for {set round 0} {$round < 5} {incr round} {
    set placed [place_diode_round]
    if {!$placed} {
      break
    }
    incr count $placed
    detailed_placement
  }
  global_connect
  return $count
}

proc place_diode_round {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  # Gates go first, since their reach is the shortest, and then the memory pins furthest from any row, since the
  # fewest slots lie within their reach.
  set missing {}
  foreach target [missing_diodes] {
    lassign $target iterm kind
    lassign [diode_point $iterm] x y
    lappend missing [list $iterm $kind [expr {$kind eq "gate" ? 1 << 40 : [nearest_site $x $y]}]]
  }
  # A diode goes over a gate that needs one only where no other slot is left, so that legalisation rarely moves such
  # a gate.
  diode_occupancy
  foreach target [diode_targets] {
    lassign $target iterm kind
    if {$kind eq "gate"} {
      mark_sites [[$iterm getInst] getBBox] 2
    }
  }
  set count 0
  set index 0
  foreach target [lsort -integer -decreasing -index 2 $missing] {
    lassign $target iterm kind
    lassign [diode_point $iterm] x y
    set reach [diode_reach $iterm $kind]
    set slot [diode_slot $x $y $reach $width $height]
    if {$slot eq {}} {
      error [format "diodes: no free slot within %.1f um of %s/%s" [expr {double($reach) / $dbu}] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    while {[$block findInst memory_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master memory_diode_$index]
    lassign $slot slot_x slot_y orient
    $diode setOrient $orient
    $diode setLocation $slot_x $slot_y
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect [$iterm getNet]
    mark_sites [$diode getBBox] 3
    incr count
  }
  return $count
}

# Stops with an error when a target has no diode beside it, and prints the counts otherwise.
proc check_memory_diodes {} {
  set targets [diode_targets]
  set missing [missing_diodes]
  if {[llength $missing]} {
    set names [lmap target [lrange $missing 0 9] {
      lassign $target iterm kind
      format "%s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $kind
    }]
    error "diodes: [llength $missing] of [llength $targets] memory inputs and gates have no diode beside them, first:\
      [join $names {, }]"
  }
  puts "diodes: all [llength $targets] memory inputs and gates driven by memories have a diode beside them"
}
