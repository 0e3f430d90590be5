# The row has no register of its own, so every endpoint it times is a strip pin or a port that a strip drives, and an
# unconstrained one means that the macro's Liberty gives that pin no arc. Those are listed and left to the macro's
# views. Everything else that check_setup finds stops the stage.
proc check_row_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -no_output_delay -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "constraints: check_setup is not clean:\n$log"
  }

  set asynchronous [lmap port $::asynchronous_inputs {get_name $port}]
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

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set endpoints [lmap line [split $log \n] {
    set name [string trim $line]
    expr {$name eq "" || [string match Warning* $name] ? [continue] : $name}
  }]
  if {[llength $endpoints]} {
    puts "constraints: [llength $endpoints] endpoints without an arc in the macro's Liberty: [lrange $endpoints 0 11]"
  }
}

# Prints and appends to the stage's report the row's own cells by kind, and for each path group and corner the worst
# setup and hold slack with the total of the negative ones. Hold repair names its cells hold*, and the balance may have
# made some of them plain buffers, which still count as delay cells.
proc report_row_figures {stage} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
      dict incr kinds fill_cells
    } elseif {$master eq "sg13g2_antennanp"} {
      dict incr kinds antenna_diodes
    } elseif {[string match sg13g2_dlygate* $master] || [string match hold* [$inst getName]]} {
      dict incr kinds delay_cells
    } else {
      dict incr kinds other_cells
    }
  }
  set lines {}
  foreach kind {other_cells delay_cells antenna_diodes fill_cells} {
    lappend lines [format "%-18s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
  }

  # slack by path group
  lappend lines [format "%-12s %-6s %-6s %8s %8s" group check corner wns_ns tns_ns]
  foreach group {clk hclk {path delay}} {
    foreach corner {slow fast} {
      foreach {delay check} {max setup min hold} {
        set worst [find_timing_paths -path_group [list $group] -corner $corner -path_delay $delay -group_path_count 1]
        set wns n/a
        if {[llength $worst]} {
          set wns [format %.3f [get_property [lindex $worst 0] slack]]
        }
        set tns 0.0
        foreach path [find_timing_paths -path_group [list $group] -corner $corner -path_delay $delay -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        lappend lines [format "%-12s %-6s %-6s %8s %8.3f" [string map {{ } _} $group] $check $corner $wns $tns]
      }
    }
  }
  set file [open $::env(BUILD_DIR)/reports/$stage.txt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
