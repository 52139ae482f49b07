namespace eval clock_tree {
  variable corner slow
  variable buffer_cell sg13g2_buf_8
  variable registers [dict create]

  proc microns { dbu } {
    return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  }

  # register clock pins and macro clock pins fed from a net through clock
  # buffers and inverters
  proc branch { net } {
    variable registers
    set found_registers {}
    set found_macros {}
    set nets [list $net]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          lappend found_macros $iterm
        } elseif { [dict exists $registers $iterm] } {
          lappend found_registers [dict get $registers $iterm]
        } elseif { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return [list $found_registers $found_macros]
  }

  proc sta_pin { iterm } {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # the net behind a clock port's pad
  proc pad_net { port } {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
      if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $port_net } {
            return [$output getNet]
          }
        }
      }
    }
    return ""
  }

  # buffers and inverters of a tree down to its clock gates
  proc tree_cells { net } {
    set cells {}
    set nets [list $net]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
          continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    return $cells
  }

  proc latency { pins clock { at "" } } {
    variable corner
    if { $at eq "" } {
      set at $corner
    }
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
      set corners [clock_report::register_latencies $pin]
      if { [dict exists $corners $clock $at] } {
        lappend times [dict get $corners $clock $at]
      }
    }
    if { $times == {} } {
      return ""
    }
    return [clock_report::mean $times]
  }

  # vin_clk's mean latency less core_clk's, at the slow and the fast corner
  proc vin_lag { vin_pins core_pins } {
    set lags {}
    foreach at {slow fast} {
      lappend lags [expr { [latency $vin_pins vin_clk $at] - [latency $core_pins core_clk $at] }]
    }
    return $lags
  }

  # Each clock gate moves to the centre of what its gated clock drives: the
  # tree's root buffer, or its registers and macro where the builder added
  # no tree. The placer puts a gate by its enable logic, and in run 11 the
  # list memories' read gate (sg13g2_slgcp_1) drove 0.2 pF to its tree's
  # root, 0.68 ns at the fast corner, which left the read registers 1.2 ns
  # behind the others. Returns the number of gates moved.
  proc move_gates { min_distance_um } {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
      if { ![string match *lgcp* [[$inst getMaster] getName]] || [$inst isFixed] } {
        continue
      }
      set output [$inst findITerm GCLK]
      set net [$output getNet]
      if { $net eq "NULL" } {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      if { $xs == {} } {
        continue
      }
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      set box [$inst getBBox]
      set distance [expr { abs(($x - [$box getDX] / 2) - [$box xMin]) + abs(($y - [$box getDY] / 2) - [$box yMin]) }]
      if { [microns $distance] < $min_distance_um } {
        continue
      }
      $inst setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
      $inst setPlacementStatus PLACED
      incr moved
    }
    return $moved
  }

  proc add_delay { iterm name } {
    variable buffer_cell
    set box [[$iterm getInst] getBBox]
    set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [sta_pin $iterm] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }

  # vin_clk and core_clk pulse with the same edges in scan shift and
  # capture, where the paths between them are timed with hold. The pad and
  # the short vin_clk tree gain less than the core tree from the slow to the
  # fast corner, so the two are matched on the mean of both corners'
  # differences, by delay buffers between the pad and the vin_clk tree.
  proc balance_vin { parasitics } {
    variable buffer_cell
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set core_pins {}
    set vin_pins {}
    foreach pin [all_registers -clock_pins] {
      if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
        continue
      }
      set clocks [clock_report::register_latencies $pin]
      if { [dict exists $clocks vin_clk] } {
        lappend vin_pins $pin
      } elseif { [dict exists $clocks core_clk] } {
        lappend core_pins $pin
      }
    }

    # The chain climbs the core edge from the pad, a buffer a row, and each
    # new buffer goes at its end, next to the tree.
    set net [pad_net vin_clk]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set pad [$iterm getInst]
      }
    }
    set chain 0
    while { [llength [$net getITerms]] == 2 } {
      set load ""
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          set load [$iterm getInst]
        }
      }
      if { ![string match clkdelay_vin_* [lindex [split [$load getName] /] end]] } {
        break
      }
      set net [[$load findITerm X] getNet]
      incr chain
    }
    set core [$block getCoreArea]
    set pad_box [$pad getBBox]
    set x [microns [expr { [$core xMin] + 2000 }]]
    set y0 [microns [expr { ([$pad_box yMin] + [$pad_box yMax]) / 2 }]]

    # The first buffer of a new chain also unloads the pad, so the second
    # one gives the delay of a buffer; each later round adds 70% of what is
    # missing, since a buffer placed is not taken back.
    set step 0.1
    for { set round 1 } { $round <= 12 } { incr round } {
      lassign [vin_lag $vin_pins $core_pins] slow_lag fast_lag
      set missing [expr { -($slow_lag + $fast_lag) / 2 }]
      puts [format "vin_clk less core_clk mean latency: %+.3f ns slow, %+.3f ns fast" $slow_lag $fast_lag]
      if { $missing < $step / 2 } {
        break
      }
      set count [expr { $round <= 2 ? 1 : max(1, int(0.7 * $missing / $step)) }]
      for { set i 0 } { $i < $count } { incr i } {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
          -location [list $x [expr { $y0 + 3.78 * $chain }]] \
          -buffer_name clkdelay_vin_${chain} -net_name clkdelay_vin_${chain}_net
        incr chain
      }
      estimate_parasitics $parasitics
      lassign [vin_lag $vin_pins $core_pins] slow_now fast_now
      set step [expr { max(0.02, ($slow_now + $fast_now - $slow_lag - $fast_lag) / 2 / $count) }]
    }
    puts "Delay buffers in front of the vin_clk tree: $chain"
  }
}
