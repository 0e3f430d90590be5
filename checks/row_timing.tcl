set corner $::env(ROW_TIMING_CORNER)
set view $::env(ROW_TIMING_VIEW)
set work $::env(ROW_TIMING_WORK)
set row_netlist $::env(ROW_TIMING_ROW_NETLIST)
set row_spef $::env(ROW_TIMING_ROW_SPEF)
set strips {u_strip0 u_strip1 u_strip2 u_strip3}

proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "row timing: $file does not exist"
    }
  }
}

# Runs a command in the caller and returns what it printed.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $log
    error $message
  }
  return $log
}

proc unescape {name} {
  regsub -all {\\(.)} $name {\1}
}

proc escape {name} {
  regsub -all {[^A-Za-z0-9_]} $name {\\&}
}

# Returns the nets of a SPEF whose names are in wanted, each as a dict of its cell pins (pins), the ground and coupling
# capacitance summed on each node (caps) and its resistors. Internal nodes become node:N and port nodes port:NAME.
proc spef_nets {spef wanted} {
  set file [open $spef]
  array set names {}
  set in_map 0
  set nets {}
  set net ""
  while {[gets $file line] >= 0} {
    if {$net eq ""} {
      if {[string match {\*D_NET *} $line]} {
        set code [lindex [regexp -all -inline {\S+} $line] 1]
        set name [unescape [expr {[info exists names($code)] ? $names($code) : $code}]]
        if {$name in $wanted} {
          set net $name
          set part ""
          set pins {}
          set caps {}
          set resistors {}
        }
      } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)$} $line -> code name]} {
        set names($code) $name
      } elseif {[regexp {^\*([CR])_UNIT\s+(.*\S)} $line -> quantity unit] && $unit ne [dict get {C {1 PF} R {1 OHM}} $quantity]} {
        error "row timing: [file tail $spef] is in $unit, where 1 PF and 1 OHM are read"
      } elseif {[string match {\*NAME_MAP*} $line]} {
        set in_map 1
      } elseif {[string match {\*PORTS*} $line]} {
        set in_map 0
      }
      continue
    }

    set tokens [regexp -all -inline {\S+} $line]
    switch -- [lindex $tokens 0] {
      *CONN - *CAP - *RES {
        set part [lindex $tokens 0]
      }
      *END {
        dict set nets $net [dict create pins $pins caps $caps resistors $resistors]
        set net ""
      }
      *I {
        set cell [lsearch $tokens *D]
        set cell [expr {$cell < 0 ? "" : [lindex $tokens $cell+1]}]
        lappend pins [list [spef_node [lindex $tokens 1] $net names] [lindex $tokens 2] $cell]
      }
      default {
        if {![string is integer -strict [lindex $tokens 0]]} {
          continue
        }
        if {$part eq "*CAP"} {
          # a coupling capacitance counts to ground on this net's node
          set node [spef_node [lindex $tokens 1] $net names]
          if {[llength $tokens] == 4 && ![regexp {^(node|port):} $node] && [lsearch -index 0 $pins $node] < 0} {
            set node [spef_node [lindex $tokens 2] $net names]
          }
          set cap [lindex $tokens end]
          if {[dict exists $caps $node]} {
            set cap [expr {[dict get $caps $node] + $cap}]
          }
          dict set caps $node $cap
        } elseif {$part eq "*RES"} {
          lassign $tokens - from to ohms
          lappend resistors [list [spef_node $from $net names] [spef_node $to $net names] $ohms]
        }
      }
    }
  }
  close $file
  return $nets
}

proc spef_node {token net names_var} {
  upvar 1 $names_var names
  set split [string last : $token]
  if {$split < 0} {
    set port [expr {[info exists names($token)] ? $names($token) : $token}]
    return port:[unescape $port]
  }
  set owner [string range $token 0 $split-1]
  set owner [expr {[info exists names($owner)] ? $names($owner) : $owner}]
  set suffix [string range $token $split+1 end]
  if {[unescape $owner] eq $net} {
    return node:$suffix
  }
  return $owner:$suffix
}

# Returns a net of spef_nets with its cell pins moved below path.
proc below {part path} {
  set pins [lmap pin [dict get $part pins] {lset pin 0 [below_node [lindex $pin 0] $path]}]
  set caps [dict create]
  dict for {node cap} [dict get $part caps] {
    dict set caps [below_node $node $path] $cap
  }
  set resistors [lmap resistor [dict get $part resistors] {
    lassign $resistor from to ohms
    list [below_node $from $path] [below_node $to $path] $ohms
  }]
  dict create pins $pins caps $caps resistors $resistors
}

proc below_node {node path} {
  expr {[regexp {^(node|port):} $node] ? $node : "$path$node"}
}

# Returns one SPEF net made of the parts, a dict of side and net. The nodes named in joins, a dict of side.node and
# junction, become one node per junction, and every other internal or port node gets a number of its own.
proc stitched_net {net parts joins} {
  set name [escape $net]
  set labels {}
  set pins {}
  set caps {}
  set resistors {}
  set total 0.0
  dict for {side part} $parts {
    foreach pin [dict get $part pins] {
      if {![dict exists $joins $side.[lindex $pin 0]]} {
        lappend pins $pin
      }
    }
    dict for {node cap} [dict get $part caps] {
      set node [node_label $side.$node]
      set total [expr {$total + $cap}]
      if {[dict exists $caps $node]} {
        set cap [expr {[dict get $caps $node] + $cap}]
      }
      dict set caps $node $cap
    }
    foreach resistor [dict get $part resistors] {
      lassign $resistor from to ohms
      lappend resistors [node_label $side.$from] [node_label $side.$to] $ohms
    }
  }

  set lines [list "*D_NET $name [format %.6g $total]" *CONN]
  foreach pin $pins {
    lassign $pin node direction cell
    lappend lines [string trim "*I $node $direction [expr {$cell eq {} ? {} : "*D $cell"}]"]
  }
  lappend lines *CAP
  set index 0
  dict for {node cap} $caps {
    lappend lines "[incr index] $node [format %.6g $cap]"
  }
  lappend lines *RES
  set index 0
  foreach {from to ohms} $resistors {
    lappend lines "[incr index] $from $to $ohms"
  }
  lappend lines *END ""
  return [join $lines \n]
}

proc node_label {key} {
  upvar 1 labels labels joins joins name name
  if {[dict exists $joins $key]} {
    set key [dict get $joins $key]
  } elseif {![regexp {^[^.]+\.(node|port):} $key]} {
    return [string range $key [string first . $key]+1 end]
  }
  if {![dict exists $labels $key]} {
    dict set labels $key $name:[expr {[dict size $labels] + 1}]
  }
  return [dict get $labels $key]
}

# libraries of the corner
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_conditions [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_conditions [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_conditions.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  lappend libraries $sram_dir/lib/${sram}_$sram_conditions.lib
}
need [concat $libraries $row_netlist $row_spef]
foreach library $libraries {
  read_liberty $library
}

# design
if {$view eq "flat"} {
  set macro_netlist $::env(ROW_TIMING_MACRO_NETLIST)
  set macro_spef $::env(ROW_TIMING_MACRO_SPEF)
  need [list $macro_netlist $macro_spef]
  read_verilog $macro_netlist
} else {
  set macro_liberty $::env(ROW_TIMING_MACRO_LIBERTY)
  need $macro_liberty
  read_liberty $macro_liberty
}
read_verilog $row_netlist
set log [captured {link_design barbtail_row}]
puts -nonewline $log
if {[regexp -line {^.*not found.*$} $log missing]} {
  error "row timing: the link is incomplete: $missing"
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "row timing: [llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
}
puts "row timing: $view view, [llength [get_cells -hierarchical *]] instances linked at the $corner corner"

# chain nets
# Each east pin of a strip must meet the same west pin of the next strip and nothing else. The chain_nets dict gives
# for each chain net its driving and its receiving pin.
set chain_nets {}
foreach west_strip [lrange $strips 0 end-1] east_strip [lrange $strips 1 end] {
  set pins [get_pins $west_strip/east_*]
  if {[llength $pins] != 60} {
    error "row timing: $west_strip has [llength $pins] east pins, not 60"
  }
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set west_pin [get_full_name $pin]
    set east_pin $east_strip/[string map {east_ west_} [get_property $pin lib_pin_name]]
    set ends [lsort [lmap end [get_pins -of_objects $net] {get_full_name $end}]]
    if {$ends ne [lsort [list $west_pin $east_pin]] || [llength [get_ports -quiet -of_objects $net]]} {
      error "row timing: [get_full_name $net] joins [join $ends {, }], not $west_pin to $east_pin alone"
    }
    if {[get_property $pin direction] eq "output"} {
      dict set chain_nets [get_full_name $net] [list $west_pin $east_pin]
    } else {
      dict set chain_nets [get_full_name $net] [list $east_pin $west_pin]
    }
  }
}

# parasitics
read_spef $row_spef
if {$view eq "flat"} {
  foreach strip $strips {
    read_spef -path $strip $macro_spef
  }

  # stitched chain nets
  # OpenSTA keeps the network of each read_spef -path to its own instance, so the driver of a chain net would not see
  # the wire inside the next strip. Each chain net is therefore written again as one network, in which the driving
  # port's net, any wire of the row and the receiving port's net meet at the strip pins, and read last. Without a wire
  # of the row the two port nodes are one.
  set ports [lsort -unique [lmap end [concat {*}[dict values $chain_nets]] {lindex [split $end /] 1}]]
  set macro_nets [spef_nets $macro_spef $ports]
  set row_nets [spef_nets $row_spef [dict keys $chain_nets]]
  set stitched $work/chain_nets.spef
  set file [open $stitched w]
  puts $file [join {
    {*SPEF "ieee 1481-1999"} {*DESIGN "barbtail_row"} {*DATE ""} {*VENDOR ""} {*PROGRAM "row_timing.tcl"} {*VERSION ""}
    {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
    {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {}
  } \n]
  dict for {net ends} $chain_nets {
    set parts {}
    set joins {}
    foreach end $ends side {driver receiver} {
      lassign [split $end /] strip port
      if {![dict exists $macro_nets $port]} {
        error "row timing: [file tail $macro_spef] has no net for the port $port"
      }
      dict set parts $side [below [dict get $macro_nets $port] $strip/]
      dict set joins $side.port:$port $end
      dict set joins row.$strip:$port $end
    }
    if {[dict exists $row_nets $net]} {
      dict set parts row [dict get $row_nets $net]
    } else {
      dict set joins receiver.port:[lindex [split [lindex $ends 1] /] 1] [lindex $ends 0]
    }
    puts $file [stitched_net $net $parts $joins]
  }
  close $file
  read_spef $stitched
}

# constraints
set ::clock_tree_built 1
set log [captured {read_sdc $::env(ROW_TIMING_SDC)}]
puts -nonewline $log
if {[regexp -line {^.*not found.*$} $log unmatched]} {
  error "row timing: a name in the constraints matches nothing: $unmatched"
}
if {![get_property [get_clocks clk] is_propagated]} {
  error "row timing: the constraints leave clk ideal"
}
# Every crossing between clk and hclk is bounded by set_max_delay, so the warning that their periods have no common
# multiple is left out. It would come again with every path search.
suppress_msg 1010

# annotation
# Outputs that drive nothing (the dummy loads of the clock trees, unused memory outputs) have no wire to annotate. In
# the Liberty run the chain nets carry no parasitics either, since their pins abut and the row has no wire for them.
set log [captured {report_parasitic_annotation -report_unannotated}]
set missing {}
set section ""
foreach line [split $log \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    puts "row timing: $count $section drivers before the exceptions"
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "unannotated"} {
    set net [get_nets -of_objects [get_pins $name]]
    if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
      continue
    }
    if {$view eq "liberty" && $name in [lmap ends [dict values $chain_nets] {lindex $ends 0}]} {
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing]} {
  error "row timing: [llength $missing] pins lack parasitics: [lrange $missing 0 9]"
}

# chain paths
# The flat run times every path through the receiving strip pin, which ends at a register inside that strip. In the
# Liberty run the path ends at the receiving pin itself.
set results {}
dict for {net ends} $chain_nets {
  lassign $ends driver receiver
  foreach {delay check} {max setup min hold} {
    if {$view eq "flat"} {
      set paths [find_timing_paths -through [get_pins $receiver] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_pins $receiver] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      error "row timing: no $check path from $driver to $receiver"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set receiving_strip [lindex [split $receiver /] 0]
    if {![string is double -strict $slack]} {
      error "row timing: the $check path from $driver to $receiver has no slack ($slack)"
    }
    if {![string match [lindex [split $driver /] 0]/* $startpoint] ||
        !($view eq "flat" ? [string match $receiving_strip/* $endpoint] : $endpoint eq $receiver)} {
      error "row timing: the $check path through $receiver runs from $startpoint to $endpoint"
    }
    lappend results [list $net $check $slack $driver $receiver $endpoint]
  }
}
set file [open $work/$view.txt w]
puts $file [join $results \n]
close $file
puts "row timing: [llength $results] chain paths of the $view view written to $work/$view.txt"

# path in full
# With ROW_TIMING_DETAIL naming a receiving strip pin, both runs also write its setup and hold paths arc by arc.
if {[info exists ::env(ROW_TIMING_DETAIL)]} {
  set pin [get_pins $::env(ROW_TIMING_DETAIL)]
  set through [expr {$view eq "flat" ? "-through" : "-to"}]
  set report $work/detail_$view.txt
  report_checks $through $pin -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 4 \
    > $report
  report_checks $through $pin -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 4 \
    >> $report
}
if {$view eq "flat"} {
  exit 0
}

# comparison
set limit 0.050
set flat_results $work/flat.txt
need $flat_results
set file [open $flat_results]
set flat {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line net check slack driver receiver endpoint
  dict set flat $net,$check [list $slack $endpoint]
}
close $file
if {[dict size $flat] != [llength $results]} {
  error "row timing: the flat run has [dict size $flat] chain paths, the Liberty run [llength $results]"
}

set lines [list [format "%-58s %-6s %-5s %8s %8s %8s  %s" path corner check flat liberty diff "flat endpoint"]]
set worst {}
set over 0
foreach result $results {
  lassign $result net check slack driver receiver
  if {![dict exists $flat $net,$check]} {
    error "row timing: the flat run has no $check path on $net"
  }
  lassign [dict get $flat $net,$check] flat_slack endpoint
  set difference [expr {$slack - $flat_slack}]
  lappend lines [format "%-58s %-6s %-5s %8.3f %8.3f %+8.3f  %s" "$driver > $receiver" $corner $check $flat_slack \
    $slack $difference $endpoint]
  if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
    dict set worst $check [list $difference $net]
  }
  if {abs($difference) > $limit} {
    incr over
  }
}
lappend lines ""
foreach check {setup hold} {
  lassign [dict get $worst $check] difference net
  lappend lines [format "worst %s difference at %s: %+.3f ns on %s" $check $corner $difference $net]
}
lappend lines [format "%d of %d chain paths differ by more than %.3f ns between the flat run and %s" $over \
  [llength $results] $limit [file tail $macro_liberty]]
set file [open $work/comparison.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$over ? 1 : 0}]
