set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
if {$netlist eq "" || ![file isfile $netlist] || [file size $netlist] == 0} {
  puts stderr "logic_depth: no netlist at '$netlist' (set NETLIST)"
  exit 1
}
set count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 10}]
set pattern [expr {[info exists ::env(ENDPOINT_PATTERN)] ? $::env(ENDPOINT_PATTERN) : "*"}]

# slow corner
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $sram_dir/lib/*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}

# design
if {[catch {read_verilog $netlist; link_design barbtail} message]} {
  puts stderr "logic_depth: $netlist: $message"
  exit 1
}
set cells [llength [get_cells *]]
if {$cells == 0} {
  puts stderr "logic_depth: $netlist holds no cells"
  exit 1
}
read_sdc $::env(PROJECT_DIR)/constraints/barbtail_func.sdc

# worst path to each endpoint
# Synthesis buffers count under cells but not under levels, because the floorplan removes them before placement
# buffers the nets again. The slack keeps them, with ideal clocks and no wires, so it reads low against placement.
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match $pattern $endpoint]} {
    continue
  }
  set start [get_property $path startpoint]
  set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  set all 0
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set instance [$pin instance]
    if {[get_full_name $instance] eq $launch} {
      continue
    }
    incr all
    if {![[$instance liberty_cell] is_buffer]} {
      incr levels
    }
  }
  lappend rows [list $levels $all [$path slack] $endpoint [get_full_name $start]]
}
if {[llength $rows] == 0} {
  puts stderr "logic_depth: no timed endpoint matches '$pattern' in $netlist"
  exit 1
}

# deepest first, then by slack
set rows [lsort -real -index 2 $rows]
set rows [lsort -integer -decreasing -index 0 $rows]
puts "netlist $netlist: $cells cells, [llength $rows] endpoints matching '$pattern'"
puts [format "%6s %6s %9s  %-50s %s" levels cells slack endpoint startpoint]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row levels all slack endpoint start
  puts [format "%6d %6d %9.3f  %-50s %s" $levels $all [expr {$slack * 1e9}] $endpoint $start]
}
