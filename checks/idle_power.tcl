set out $env(IDLE_POWER_OUT)

proc fail {text} {
  puts stderr "idle power FAILED: $text"
  exit 1
}

# libraries and design
foreach library $env(IDLE_POWER_LIBERTY) {
  read_liberty $library
}
read_db $env(IDLE_POWER_DATABASE)
read_spef $env(IDLE_POWER_SPEF)
report_parasitic_annotation > $out/parasitics.txt
set channel [open $out/nets.txt w]
puts $channel "nets [llength [get_nets *]]"
close $channel

# liberty of every master
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals > 0 && [get_lib_cells -quiet */$master] eq ""} {
    fail "no typical Liberty for $master"
  }
}

# clock gates
set gates [llength [get_cells -quiet -filter "ref_name =~ *lgcp*" *]]
if {$gates == 0} {
  fail "no clock gate in $env(IDLE_POWER_DATABASE)"
}
if {$gates != $env(IDLE_POWER_GATES)} {
  fail "$gates clock gates in the database, $env(IDLE_POWER_GATES) in the netlist"
}

# clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# activity of the idle window
read_vcd -scope idle_power_tb/dut $env(IDLE_POWER_VCD)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# clock activity
foreach {port period} {clk 8.51 hclk 20.0} {
  set density [lindex [get_property [get_ports $port] activity] 0]
  if {abs($density * $period * 1e-9 - 2.0) > 0.001} {
    fail "$port toggles [format %.4g $density] times a second, not twice in $period ns"
  }
}

# gated clocks from the simulation
set simulated 0
foreach cell [get_cells -filter "ref_name =~ *lgcp*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "GCLK" && [lindex [get_property $pin activity] 2] eq "vcd"} {
      incr simulated
    }
  }
}
if {$simulated != $gates} {
  fail "[expr {$gates - $simulated}] gated clocks take no activity from the simulation"
}

# power
report_power -digits 6 > $out/power.txt
report_power -digits 6 -instances [get_cells -filter "ref_name =~ *lgcp*" *] > $out/gate_power.txt
