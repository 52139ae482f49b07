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

  proc centre { iterms } {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] / [llength $iterms] }]
      set y [expr { $y + [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] / [llength $iterms] }]
    }
    return [list $x $y]
  }

  # the tree builder's buffers that a net drives
  proc tree_loads { net } {
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]
           && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend found $iterm
      }
    }
    return $found
  }

  proc tree_driver { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] } {
        return $iterm
      }
    }
    return ""
  }

  # REGISTERS ON BRANCH BUFFERS
  # The tree builder hangs a few registers straight on the buffers of the
  # tree's upper levels: run 13b had 47 on 36 branch nets, one buffer ahead
  # of the registers on leaf buffers and up to 1 mm from their buffer, and
  # 34 register clock pins over the 150 ps clock slew limit, the worst
  # (590 ps, u_list0/wdata_q[23]) on such a branch. The registers of each
  # branch net get a leaf buffer of their own at their centre, of the same
  # cell as the net's other buffers, so that they sit at a leaf's depth.
  # Returns the number of leaf buffers added.
  proc leaf_branch_registers {} {
    variable registers
    set block [ord::get_db_block]
    set added 0
    set branch_nets {}
    foreach net [$block getNets] {
      if { [tree_driver $net] eq "" || [tree_loads $net] == {} } {
        continue
      }
      set found {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] && [dict exists $registers $iterm] } {
          lappend found $iterm
        }
      }
      if { $found != {} } {
        lappend branch_nets [list $net $found]
      }
    }
    foreach entry $branch_nets {
      lassign $entry net found
      set cell [[[lindex [tree_loads $net] 0] getInst] getMaster]
      set pins {}
      foreach iterm $found {
        lappend pins [sta_pin $iterm]
      }
      insert_buffer -buffer_cell [$cell getName] -load_pins $pins -location [centre $found] \
        -buffer_name clkbuf_branch_leaf_$added -net_name clknet_branch_leaf_$added
      incr added
    }
    return $added
  }

  # ROOT FANOUT
  # The Liberty fanout limit of 8 binds the tree too, and CTS_CLUSTER_SIZE
  # binds only the leaves: run 13 built vin_clk with its root buffer driving
  # 32 leaf buffers. Each tree net over the limit gets a level of buffers,
  # its loads split in halves across their longer spread until each part
  # holds no more than the limit. Returns the number of buffers added.
  proc split_groups { iterms limit } {
    if { [llength $iterms] <= $limit } {
      return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr { [$box xMin] + [$box xMax] }] [expr { [$box yMin] + [$box yMax] }]]
    }
    set xs [lsort -real [lmap p $points { lindex $p 1 }]]
    set ys [lsort -real [lmap p $points { lindex $p 2 }]]
    set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
    set sorted [lmap p [lsort -real -index $axis $points] { lindex $p 0 }]
    set half [expr { [llength $sorted] / 2 }]
    return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
              [split_groups [lrange $sorted $half end] $limit]]
  }

  proc split_fanout { limit } {
    set block [ord::get_db_block]
    set added 0
    set wide {}
    foreach net [$block getNets] {
      if { [tree_driver $net] eq "" } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] > $limit } {
        lappend wide [list $net $loads]
      }
    }
    foreach entry $wide {
      lassign $entry net loads
      set cell [[[tree_driver $net] getInst] getMaster]
      foreach group [split_groups $loads $limit] {
        set pins {}
        foreach iterm $group {
          lappend pins [sta_pin $iterm]
        }
        insert_buffer -buffer_cell [$cell getName] -load_pins $pins -location [centre $group] \
          -buffer_name clkbuf_split_$added -net_name clknet_split_$added
        incr added
      }
      puts "[$net getName]: [llength $loads] loads split under [llength [split_groups $loads $limit]] buffers"
    }
    return $added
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
