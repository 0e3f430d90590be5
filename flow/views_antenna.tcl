set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# antenna figures of the kit's cells
# A pin may give the same gate at several layers, so the largest figure of a pin is its area, not the sum.
set file [open $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {![regexp {^\s*ANTENNA(GATE|DIFF|PARTIALMETAL|PARTIALCUT)AREA\M} $line -> kind]} {
    continue
  }
  if {![regexp {^\s*\S+\s+([0-9.]+)\s+LAYER\s+(\S+)\s*;\s*$} $line -> area layer]} {
    error "views antenna: line $number of the cell LEF is not understood: [string trim $line]"
  }
  set key $master/$pin
  switch $kind {
    GATE {set cell_gate($key) [expr {[info exists cell_gate($key)] ? max($cell_gate($key), $area) : $area}]}
    DIFF {set cell_diff($key) [expr {[info exists cell_diff($key)] ? max($cell_diff($key), $area) : $area}]}
    default {lappend cell_partial($key) $layer $area}
  }
}
close $file

proc covered_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set spans [lmap box $boxes {
      lassign $box left bottom right top
      if {$left > $x1 || $right < $x2} continue
      list $bottom $top
    }]
    set length 0
    set reach {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$reach eq "" || $bottom > $reach} {
        incr length [expr {$top - $bottom}]
        set reach $top
      } elseif {$top > $reach} {
        incr length [expr {$top - $reach}]
        set reach $top
      }
    }
    set area [expr {$area + wide($x2 - $x1) * $length}]
  }
  return $area
}

# areas behind each signal pin
set layers [lmap layer [[$block getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set layer
}]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set worst_metal {0 {}}
set worst_cut {0 {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set wire [$net getWire]
  set iterms [$net getITerms]
  if {$wire eq "NULL" && ![llength $iterms]} {
    puts "views antenna: $name reaches no cell and no wire and gets no antenna areas"
    continue
  }
  if {![llength $iterms]} {
    error "views antenna: the wire of $name reaches no cell"
  }

  # cells behind the pin
  set gate 0
  set diff 0
  array unset partial
  foreach iterm $iterms {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists cell_gate($key)] && ![info exists cell_diff($key)]} {
      error "views antenna: $name reaches $key, which has no gate or diffusion area in the cell LEF"
    }
    if {[info exists cell_gate($key)]} {
      set gate [expr {$gate + $cell_gate($key)}]
    }
    if {[info exists cell_diff($key)]} {
      set diff [expr {$diff + $cell_diff($key)}]
    }
    if {[info exists cell_partial($key)]} {
      foreach {layer area} $cell_partial($key) {
        set partial($layer) [expr {[info exists partial($layer)] ? $partial($layer) + $area : $area}]
      }
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $gate == 0} {
    error "views antenna: input $name reaches no gate"
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diff == 0} {
    error "views antenna: output $name has no driver"
  }

  # shapes of the inside wire
  # Segments, via pads and the pin overlap, so the metal of a layer is the area they cover together.
  array unset shapes
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend shapes([[$shape getTechLayer] getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_boxes [$via getBoxes]
        set x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]}]
        set y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $via_boxes {$box yMin}]]}]
        foreach box $via_boxes {
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend shapes([[$box getTechLayer] getName]) [lmap corner $corners offset [list $x $y $x $y] {
            expr {$corner + $offset}
          }]
        }
      }
    }
  }

  # lines of the pin
  set metal 0
  set cut 0
  set top_layer {}
  set lines {}
  foreach layer $layers {
    set layer_name [$layer getName]
    set area [expr {[info exists partial($layer_name)] ? $partial($layer_name) : 0}]
    if {[info exists shapes($layer_name)]} {
      if {[$layer getType] eq "ROUTING"} {
        set area [expr {$area + double([covered_area $shapes($layer_name)]) / $dbu / $dbu}]
      } else {
        foreach box $shapes($layer_name) {
          lassign $box left bottom right top
          set area [expr {$area + double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
        }
      }
    }
    if {$area == 0} {
      continue
    }
    if {[$layer getType] eq "ROUTING"} {
      lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer_name]
      set metal [expr {$metal + $area}]
      set top_layer $layer_name
    } else {
      lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $layer_name]
      set cut [expr {$cut + $area}]
    }
  }
  # The cells inside may join the pin only through the top layer of the inside wire, so their gate and diffusion
  # areas are given at that layer and not at the pin's.
  if {$diff > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $top_layer]
  }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $top_layer]
  }
  set antenna($name) [join $lines \n]

  # inside ratios
  set metal_ratio [expr {$gate > 0 ? $metal / $gate : 0}]
  set cut_ratio [expr {$gate > 0 ? $cut / $gate : 0}]
  puts [format "views antenna: %-22s %-6s gate %7.4f diff %7.4f metal %9.4f cut %7.4f ratio %7.2f %6.3f" \
    $name [$bterm getIoType] $gate $diff $metal $cut $metal_ratio $cut_ratio]
  if {$diff == 0 && $metal_ratio > [lindex $worst_metal 0]} {
    set worst_metal [list $metal_ratio $name]
  }
  if {$diff == 0 && $cut_ratio > [lindex $worst_cut 0]} {
    set worst_cut [list $cut_ratio $name]
  }
}
puts [format "views antenna: worst metal to gate ratio without a diode %.2f at %s" {*}$worst_metal]
puts [format "views antenna: worst cut to gate ratio without a diode %.3f at %s" {*}$worst_cut]

# abstract with the antenna areas
set file [open $views/barbtail_plain.lef]
set abstract [split [read -nonewline $file] \n]
close $file
set lines {}
set pin {}
foreach line $abstract {
  lappend lines $line
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin {}
    continue
  }
  if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;\s*$} $line] && [info exists antenna($pin)]} {
    lappend lines $antenna($pin)
    unset antenna($pin)
  }
}
if {[array size antenna]} {
  error "views antenna: the abstract has no signal pin for [lsort [array names antenna]]"
}
set file [open $views/barbtail.lef w]
puts $file [join $lines \n]
close $file
