proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Returns the index of every line that holds values of a setup or hold constraint, each with its arc as
# {pin clock check clock_edge data_edge}, for example {west_bnd_valid clk setup rise fall}.
proc check_values {lines} {
  set found {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  set in_values 0
  set index -1
  foreach line $lines {
    incr index
    if {$in_values} {
      lappend found $index $arc
      set in_values [expr {[string first ")" $line] < 0}]
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^\s*pin\("([^"]+)"\)} {
        set pin [lindex $match 1]
      }
      {^\s*timing\(\)} {
        set clock ""
        set type ""
      }
      {^\s*related_pin\s*:\s*"([^"]+)"} {
        set clock [lindex $match 1]
      }
      {^\s*timing_type\s*:\s*(\w+)} {
        set type [lindex $match 1]
      }
      {^\s*(rise|fall)_constraint\s*\(} {
        set table [lindex $match 1]
      }
      {^\s*values\s*\(} {
        if {$table ne "" && [regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
          if {$clock eq ""} {
            error "views: the $type arc of $pin has no related pin"
          }
          set arc [list $pin $clock $check [string map {rising rise falling fall} $clock_edge] $table]
          lappend found $index $arc
          set in_values [expr {[string first ")" $line] < 0}]
        }
      }
      {^\s*\}} {
        set table ""
      }
    }
  }
  return $found
}

proc model_checks {model skipped} {
  set checks {}
  foreach {index arc} [check_values [read_lines $model]] {
    if {[lindex $arc 0] ni $skipped} {
      lappend checks $arc
    }
  }
  return [lsort -unique $checks]
}

# Returns for each arc the worst margin of its paths as write_timing_model takes it: for setup the data delay from the
# port plus the register's setup less the clock's arrival at the register, for hold the reverse. The port's own
# arrival is taken out, because the constraints place each input delay on a register's clock pin, whose arrival the
# derates move as well.
proc check_margins {checks} {
  set margins {}
  foreach arc $checks {
    lassign $arc pin clock check clock_edge data_edge
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -${data_edge}_from [get_ports $pin] -${clock_edge}_to [get_clocks $clock] \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "views: no $check path from a $data_edge at $pin to the $clock_edge of $clock"
    }
    set worst ""
    foreach path $paths {
      set start [lindex [get_property $path points] 0]
      if {[get_full_name [get_property $start pin]] ne $pin} {
        error "views: the $check path from $pin starts at [get_full_name [get_property $start pin]]"
      }
      set arrival [get_property $start arrival]
      set slack [get_property $path slack]
      set margin [expr {$check eq "setup" ? -$slack - $arrival : -$slack + $arrival}]
      if {$worst eq "" || $margin > $worst} {
        set worst $margin
      }
    }
    dict set margins $arc $worst
  }
  return $margins
}

proc write_derated_model {model liberty steps} {
  set lines [read_lines $model]
  set changed {}
  foreach {index arc} [check_values $lines] {
    if {![dict exists $steps $arc]} {
      continue
    }
    set step [dict get $steps $arc]
    set parts [split [lindex $lines $index] \"]
    for {set i 1} {$i < [llength $parts]} {incr i 2} {
      set values [lmap value [split [lindex $parts $i] ,] {format %.5f [expr {[string trim $value] + $step}]}]
      lset parts $i [join $values ", "]
    }
    lset lines $index [join $parts \"]
    dict set changed $arc 1
  }
  if {[dict size $changed] != [dict size $steps]} {
    error "views: [expr {[dict size $steps] - [dict size $changed]}] arcs have no table in [file tail $model]"
  }

  set file [open $liberty w]
  puts -nonewline $file [join $lines \n]
  close $file
}
