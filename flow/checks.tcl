proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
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
