# clock arrivals at the registers and memories
# Arrivals are the latest rising arrival at each clock pin over the corners loaded, with the clocks propagated, so a
# figure for one corner needs a session with that corner alone.

proc clock_sinks {clock} {
  set flops {}
  set memories {}
  foreach cell [all_registers -clock $clock -cells] {
    set master [get_property $cell ref_name]
    if {[string match RM_* $master]} {
      lappend memories $cell
    } elseif {![string match *lgcp* $master]} {
      lappend flops $cell
    }
  }
  return [list $flops $memories]
}

proc clock_pin {cell} {
  foreach name {CLK A_CLK} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "clock_pin: [get_full_name $cell] has no clock pin"
}

proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

# registers that start or end a path at a data port of the clock's domain
# A list from find_timing_paths is freed by the next call, so each one is read before the next call.
proc port_registers {clock} {
  set skipped {clk hclk rst_n hresetn scan_en test_mode}
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $skipped || [string match scan_* $name] ? [continue] : $port}
  }]
  set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint] {
    set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cells]} {
      dict set found [get_full_name $cells] 1
    }
  }
  set flops [lindex [clock_sinks $clock] 0]
  return [lmap cell $flops {expr {[dict exists $found [get_full_name $cell]] ? $cell : [continue]}}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion at the port registers, skew over the flops and the memory offset of one clock
proc clock_figures {clock} {
  lassign [clock_sinks $clock] flops memories
  set flop_arrivals [lmap cell $flops {pin_arrival [clock_pin $cell] }]
  set port_arrivals [lmap cell [port_registers $clock] {pin_arrival [clock_pin $cell] }]
  set memory_arrivals [lmap cell $memories {pin_arrival [clock_pin $cell] }]
  set figures [dict create clock $clock flops [llength $flops] \
    flop_min [tcl::mathfunc::min {*}$flop_arrivals] flop_max [tcl::mathfunc::max {*}$flop_arrivals] \
    flop_mean [mean $flop_arrivals]]
  dict set figures skew [expr {[dict get $figures flop_max] - [dict get $figures flop_min]}]
  dict set figures port_registers [llength $port_arrivals]
  if {[llength $port_arrivals]} {
    dict set figures port_min [tcl::mathfunc::min {*}$port_arrivals]
    dict set figures port_max [tcl::mathfunc::max {*}$port_arrivals]
    dict set figures port_mean [mean $port_arrivals]
  }
  dict set figures memories [llength $memory_arrivals]
  if {[llength $memory_arrivals]} {
    dict set figures memory_min [tcl::mathfunc::min {*}$memory_arrivals]
    dict set figures memory_max [tcl::mathfunc::max {*}$memory_arrivals]
    dict set figures memory_offset [expr {[dict get $figures flop_mean] - [mean $memory_arrivals]}]
  }
  return $figures
}

proc print_clock_figures {figures} {
  set line "clock [dict get $figures clock]:"
  append line [format " flops %d at %.3f to %.3f ns (mean %.3f, skew %.3f)" [dict get $figures flops] \
    [dict get $figures flop_min] [dict get $figures flop_max] [dict get $figures flop_mean] [dict get $figures skew]]
  if {[dict exists $figures port_mean]} {
    append line [format ", port registers %d at %.3f to %.3f ns (mean %.3f)" [dict get $figures port_registers] \
      [dict get $figures port_min] [dict get $figures port_max] [dict get $figures port_mean]]
  }
  if {[dict exists $figures memory_offset]} {
    append line [format ", memories %d at %.3f to %.3f ns (%.3f ns ahead of the flop mean)" [dict get $figures memories] \
      [dict get $figures memory_min] [dict get $figures memory_max] [dict get $figures memory_offset]]
  }
  puts $line
}
