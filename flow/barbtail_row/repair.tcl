# margins against the placement estimate
# Against extraction at the sign-off corners, the estimate puts the clock within 40 ps, but an input's routed path
# comes out about 70 ps slower at the slow corner and 15 ps slower at the fast one, so setup keeps the larger margin.
set hold_margin 0.05
set setup_margin 0.15

# Every input needs about a nanosecond of delay at the fast corner ahead of its strip pin, and repair_timing adds at
# most as many buffers in a call as the row has cells, so calls follow while they reduce the total.
proc repair_hold {hold_margin} {
  set previous [expr {[total_negative_slack -min] - 1.0}]
  while {[total_negative_slack -min] < 0.0 && [total_negative_slack -min] > $previous} {
    set previous [total_negative_slack -min]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100} message]} {
      puts "hold repair: $message"
    }
  }
}

# The delay cells ahead of a strip input, from the pin back to the port or the first cell that is not a buffer. Hold
# repair and the balance below name their cells hold*, whatever size they end up as.
proc delay_cells_before {pin} {
  set cells {}
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![string match sg13g2_dlygate* $master] && ![string match sg13g2_buf_* $master]} {
      break
    }
    if {[string match hold* [get_full_name $inst]]} {
      lappend cells $inst
    }
    set pin [get_pins [get_full_name $inst]/A]
  }
  return $cells
}

# replace_cell drops the estimate of the nets it touches, so the estimate is made again before the next slack is read.
# The same holds for insert_buffer and remove_buffers below.
proc swap_cell {inst master} {
  replace_cell $inst $master
  estimate_parasitics -placement
}

# the smaller of the setup and hold slack at a pin, each less its margin
proc pin_balance {pin setup_margin hold_margin} {
  expr {min([get_property $pin slack_max] - $setup_margin, [get_property $pin slack_min] - $hold_margin)}
}

# Hold repair adds delay in whole cells of about 0.25 ns at the fast corner, which cost 0.6 to 0.7 ns each at the slow
# corner, and it stops short of hold where the next cell would break setup. On each chain input left short of either
# margin, the delay ahead of the strip pin is changed one step at a time: a delay cell swapped for another size, or a
# small one added at the pin. Each time the step that most raises the smaller of the setup and hold slack, each less
# its margin, is taken, until none raises it or both margins are met.
proc balance_input_delay {setup_margin hold_margin} {
  set sizes {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set short {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == barbtail"] -filter "direction == input"] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || ![llength [delay_cells_before $pin]]} {
      continue
    }
    if {$setup < $setup_margin || $hold < $hold_margin} {
      lappend short $pin
    }
  }

  set steps 0
  foreach pin $short {
    while {[get_property $pin slack_max] < $setup_margin || [get_property $pin slack_min] < $hold_margin} {
      set best {}
      set best_balance [pin_balance $pin $setup_margin $hold_margin]
      set cells [delay_cells_before $pin]
      foreach inst $cells {
        set master [get_property $inst ref_name]
        foreach size $sizes {
          if {$size eq $master} {
            continue
          }
          swap_cell $inst $size
          if {[pin_balance $pin $setup_margin $hold_margin] > $best_balance} {
            set best [list swap $inst $size]
            set best_balance [pin_balance $pin $setup_margin $hold_margin]
          }
          swap_cell $inst $master
        }
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[sta::sta_to_db_inst [lindex $cells 0]] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach size $sizes {
        set added [insert_buffer -buffer_cell $size -net [get_nets -of_objects $pin] -load_pins $pin \
          -location $location -buffer_name hold_balance]
        estimate_parasitics -placement
        if {[pin_balance $pin $setup_margin $hold_margin] > $best_balance} {
          set best [list add $size]
          set best_balance [pin_balance $pin $setup_margin $hold_margin]
        }
        remove_buffers $added
        estimate_parasitics -placement
      }
      if {![llength $best]} {
        break
      }
      if {[lindex $best 0] eq "swap"} {
        swap_cell {*}[lrange $best 1 2]
      } else {
        insert_buffer -buffer_cell [lindex $best 1] -net [get_nets -of_objects $pin] -load_pins $pin \
          -location $location -buffer_name hold_balance
        estimate_parasitics -placement
      }
      incr steps
    }
    puts [format "hold balance: %s setup %.3f hold %.3f ns" [get_full_name $pin] [get_property $pin slack_max] \
      [get_property $pin slack_min]]
  }
  puts "hold balance: $steps steps on [llength $short] inputs short of a margin"
}
