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

# Prints and appends to the stage's report the row's own cells by kind, and the worst setup and hold slack at each
# corner over every path group, with the total of the negative ones.
proc report_row_figures {stage} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_fill_* {dict incr kinds fill_cells}
      sg13g2_antennanp {dict incr kinds antenna_diodes}
      sg13g2_dlygate* {dict incr kinds delay_cells}
      default {dict incr kinds other_cells}
    }
  }
  set lines {}
  foreach kind {other_cells delay_cells antenna_diodes fill_cells} {
    lappend lines [format "%-18s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
  }
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      set worst [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
      set wns n/a
      if {[llength $worst]} {
        set wns [format %.3f [get_property [lindex $worst 0] slack]]
      }
      set tns 0.0
      foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 -group_path_count 100000 \
          -endpoint_path_count 1] {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      lappend lines [format "%-18s %s" ${check}_wns_${corner}_ns $wns]
      lappend lines [format "%-18s %.3f" ${check}_tns_${corner}_ns $tns]
    }
  }
  set file [open $::env(BUILD_DIR)/reports/$stage.txt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
