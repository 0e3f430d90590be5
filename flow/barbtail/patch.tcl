set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# core Metal5 straps
# The Metal5 straps are a grid of their own, and pdngen does not check them against the via stacks that join the
# rails of the other grid to TopMetal1. Every strap lies 0.1 um over the Metal5 landing of the stacks on the rail
# of the other net below its edge, which shorts VDD to VSS at each crossing of that net's TopMetal1 straps (387 in
# the closure run). Each strap is cut 0.5 um clear of every shape of the other net on Metal5. The pieces keep
# their own vias to TopMetal1, which lie between the cuts, and the rails keep every stack.
set metal5 [$tech findLayer Metal5]
set clearance [expr {round(0.5 * $dbu)}]
set band [expr {round(10.0 * $dbu)}]
set obstacles [dict create]
set vias [dict create]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {$metal5 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
          continue
        }
      } elseif {[$box getTechLayer] ne $metal5} {
        continue
      } elseif {[$box getDX] > 100 * $dbu} {
        lappend straps [list $name $swire $box]
        continue
      }
      for {set bucket [expr {[$box yMin] / $band}]} {$bucket <= [$box yMax] / $band} {incr bucket} {
        dict lappend obstacles $name,$bucket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          dict lappend vias $name,$bucket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
# A piece without a via of its own net to TopMetal1 would float, as at a strap end where pdngen left that via out,
# so such a piece is dropped.
proc strap_joined {name left bottom right top} {
  global vias band
  for {set bucket [expr {$bottom / $band}]} {$bucket <= $top / $band} {incr bucket} {
    if {![dict exists $vias $name,$bucket]} {
      continue
    }
    foreach via [dict get $vias $name,$bucket] {
      lassign $via x1 y1 x2 y2
      if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        return 1
      }
    }
  }
  return 0
}

set cuts 0
set dropped 0
foreach strap $straps {
  lassign $strap name swire box
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set gaps {}
  for {set bucket [expr {($bottom - $clearance) / $band}]} {$bucket <= ($top + $clearance) / $band} {incr bucket} {
    if {![dict exists $obstacles $other,$bucket]} {
      continue
    }
    foreach obstacle [dict get $obstacles $other,$bucket] {
      lassign $obstacle x1 y1 x2 y2
      if {$y2 + $clearance <= $bottom || $y1 - $clearance >= $top || $x2 + $clearance <= $left || $x1 - $clearance >= $right} {
        continue
      }
      lappend gaps [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}]]
    }
  }
  if {![llength $gaps]} {
    continue
  }
  set pieces {}
  set start $left
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap x1 x2
    if {$x1 > $start} {
      lappend pieces [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < $right} {
    lappend pieces [list $start $right]
  }
  odb::dbSBox_destroy $box
  foreach piece $pieces {
    lassign $piece x1 x2
    if {[strap_joined $name $x1 $bottom $x2 $top]} {
      odb::dbSBox_create $swire $metal5 $x1 $bottom $x2 $top STRIPE
    } else {
      incr dropped
    }
  }
  incr cuts [llength $gaps]
}
puts "patch: core Metal5 straps cut at $cuts shapes of the other supply, $dropped pieces without a via dropped"
check_supplies

# markers left by the ECO's router
# Where a route enters a pin that is wider than the wire and jogs just below it, the router leaves a notch between
# the jog and the pin's edge that breaks the spacing of the net with itself, and a reroute gives the same shapes.
# The notch is filled with metal of the same net, which changes no connection. Any other marker stops the stage.
set file [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all -inline \
  {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
  [read $file]]
close $file
set patched {}
foreach {match type sources x1 y1 x2 y2 layer_name} $markers {
  set key [list $x1 $y1 $x2 $y2 $layer_name]
  if {$key in $patched} {
    continue
  }
  if {$type ne "Metal Spacing" || [llength $sources] != 1 || ![string match net:* $sources]} {
    error "patch: no patch for the marker '$type' of $sources at ($x1, $y1) - ($x2, $y2) on $layer_name"
  }
  set net [$block findNet [string range $sources 4 end]]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "patch: $sources or $layer_name is not in the database"
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]
  $encoder end
  puts "patch: $layer_name filled at ($x1, $y1) - ($x2, $y2) on [$net getName]"
  lappend patched $key
}

# the router's own check around every patch
set_routing_layers -signal Metal2-Metal5
set left 0
foreach key $patched {
  lassign $key x1 y1 x2 y2
  set margin 10.0
  set box [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
    expr {round($value * $dbu)}
  }]
  set report $reports/5_4_patch_drc.rpt
  drt::check_drc -box $box -output_file $report
  set file [open $report]
  incr left [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
}
puts "patch: [llength $patched] notches filled, $left markers left around them"
if {$left} {
  error "patch: $left markers left around the patches"
}

set file [open $reports/5_4_patch.txt w]
puts $file [format "strap_cuts       %d" $cuts]
puts $file [format "patches          %d" [llength $patched]]
puts $file [format "markers_left     %d" $left]
close $file

write_db $::env(BUILD_DIR)/5_4_patch.odb
