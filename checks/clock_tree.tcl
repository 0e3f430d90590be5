# insertion, skew and memory lead of the macro's clock trees at one corner
# Usage: openroad -exit checks/clock_tree.tcl with CLOCK_CORNER (slow, typ or fast), CLOCK_DATABASE and
# CLOCK_SPEF set. Every corner runs in a session of its own, so that no figure mixes corners.

set corner $::env(CLOCK_CORNER)
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $suffixes $corner]} {
  error "clock tree: unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_suffix memory_suffix
foreach file [list $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF)] {
  if {![file exists $file]} {
    error "clock tree: $file is missing"
  }
}

# libraries of the one corner
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$memory_suffix.lib
}

read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/barbtail_func.sdc
read_spef $::env(CLOCK_SPEF)
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl

# limits
# Insertion at the port registers and the memory lead of about 1 ns are planned at the slow corner and shrink with
# the cell delays at the others, where the lead must only stay positive. Skew is held at every corner.
set failures {}
foreach clock {clk hclk} {
  set figures [clock_figures $clock]
  print_clock_figures $figures
  if {[dict get $figures skew] > 0.5} {
    lappend failures [format "%s skew %.3f ns over 0.5 ns" $clock [dict get $figures skew]]
  }
  if {[dict get $figures flop_min] <= 0.0} {
    lappend failures "$clock has flip-flops with no clock tree"
  }
}
set figures [clock_figures clk]
# Every port register is held to the window, the earliest and the latest alike, since the chip does not balance
# the four instances.
if {$corner eq "slow"} {
  if {[dict get $figures port_registers] == 0} {
    lappend failures "clk has no port registers"
  } else {
    foreach bound {port_min port_max} {
      set insertion [dict get $figures $bound]
      if {$insertion < 2.0 || $insertion > 2.7} {
        lappend failures [format "clk insertion at a port register %.3f ns outside 2.0 to 2.7 ns" $insertion]
      }
    }
  }
}
set lead [dict get $figures memory_offset]
if {$corner eq "slow" && ($lead < 0.7 || $lead > 1.3)} {
  lappend failures [format "memory lead %.3f ns outside 0.7 to 1.3 ns" $lead]
} elseif {$lead <= 0.0} {
  lappend failures [format "memories %.3f ns behind the flip-flops" [expr {-$lead}]]
}

if {[llength $failures]} {
  puts "clock tree $corner: FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "clock tree $corner: PASS"
