# Writes the clock network of a database as two tables: every cell that carries a clock, and every sink that a
# clock reaches. It walks the database from the clock ports through buffers, inverters, delay cells and clock
# gates. Run with openroad: DB (the database), OUT (a folder).
set db_file $::env(DB)
set out $::env(OUT)
read_db $db_file
set block [ord::get_db_block]

proc is_clock_cell {master} {
  regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set cells [open $out/clock_cells.tsv w]
set sinks [open $out/clock_sinks.tsv w]
puts $cells "instance\tcell\tclock\tdepth\tgate\tparent\tfanout"
puts $sinks "instance\tcell\tpin\tclock\tdepth\tgate\tdriver"
set seen [dict create]
set found 0
foreach clock {clk hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "clock_network: no port $clock"
  }
  # each entry: net, depth, nearest clock gate above, driving instance
  set queue [list [list [$bterm getNet] 0 none port]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth gate parent
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      # a clock gate is entered at its clock pin only; its enable pin is data
      if {[is_clock_cell $master] && !([string match *lgcp* $master] && $pin ne "CLK")} {
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set below [output_net $inst]
        set load 0
        if {$below ne "NULL"} {
          foreach sink [$below getITerms] {
            if {[$sink isInputSignal]} { incr load }
          }
          set next_gate [expr {[string match *lgcp* $master] ? $name : $gate}]
          lappend queue [list $below [expr {$depth + 1}] $next_gate $name]
        }
        puts $cells "$name\t$master\t$clock\t$depth\t$gate\t$parent\t$load"
        incr found
      } else {
        puts $sinks "$name\t$master\t$pin\t$clock\t$depth\t$gate\t$parent"
      }
    }
  }
}
close $cells
close $sinks
if {$found == 0} {
  error "clock_network: no clock cell found"
}
puts "clock_network: $found clock cells"
