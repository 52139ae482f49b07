source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The tree builder balances each clock alone, and it counts a clock gate's
# own branch into the gate's insertion delay only roughly: the registers
# behind many of the logic clock gates came up to 0.45 ns ahead of the
# ungated ones. The steps below are measured at the slow corner on
# placement parasitics.

# Extraction of a routed run put the trees' latency near what Metal4 gives
# (3.21 ns against 3.36 at the slow corner); the platform's clock wire
# figure gave 3.68 and left vin_clk 0.27 ns late after routing.
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    dict set clock_tree::registers $iterm $pin
  }
}

# TREE REPAIRS

# Registers that the builder hung on branch buffers get leaf buffers, and
# tree nets over the fanout limit a level of buffers (clock_tree.tcl).
puts "Leaf buffers for registers on branch buffers: [clock_tree::leaf_branch_registers]"
puts "Buffers under tree nets over the fanout limit: [clock_tree::split_fanout 8]"
estimate_parasitics -placement
sta::worst_slack_cmd max

# CLOCK GATES

# Each gate first moves next to what its gated clock drives (clock_tree.tcl).
puts "Clock gates moved to their branches: [clock_tree::move_gates 20]"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

set gates {}
set memory_gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if { ![string match *lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_tree::branch [[$inst findITerm GCLK] getNet]] pins macros
  foreach pin $pins {
    dict set gated $pin 1
  }
  if { $macros != {} } {
    lappend memory_gates [list [$inst findITerm CLK] [lindex $macros 0]]
  } elseif { $pins != {} } {
    lappend gates [list [$inst findITerm CLK] $pins]
  }
}

set ungated {}
dict for {iterm pin} $clock_tree::registers {
  if { ![dict exists $gated $pin] } {
    lappend ungated $pin
  }
}
set target [clock_tree::latency $ungated core_clk]
puts [format "Ungated core_clk registers: %d, mean latency %.3f ns at %s" \
  [llength $ungated] $target $clock_tree::corner]

# Delay buffers in front of each early logic gate bring its registers to
# the mean of the ungated ones. The first round puts one buffer in front of
# every early gate to measure a buffer's delay; the next ones add what is
# still missing.
set step 0.1
set added 0
for { set round 1 } { $round <= 4 } { incr round } {
  set early {}
  foreach gate $gates {
    lassign $gate clock_pin pins
    set time [clock_tree::latency $pins core_clk]
    if { $time eq "" } {
      continue
    }
    set count [expr { $round == 1 ? 1 : int(round(($target - $time) / $step)) }]
    if { $target - $time > $step / 2 && $count > 0 } {
      lappend early [list $clock_pin $pins $time $count]
    }
  }
  if { $early == {} } {
    break
  }
  foreach gate $early {
    for { set i 0 } { $i < [lindex $gate 3] } { incr i } {
      clock_tree::add_delay [lindex $gate 0] clkdelay_gate_${added}
      incr added
    }
  }
  estimate_parasitics -placement
  set gains {}
  foreach gate $early {
    lassign $gate clock_pin pins time count
    lappend gains [expr { ([clock_tree::latency $pins core_clk] - $time) / $count }]
  }
  set step [clock_report::mean $gains]
  puts [format "Round %d: %d clock gates early, %.3f ns a buffer" $round [llength $early] $step]
}
puts "Delay buffers in front of clock gates: $added"

# MEMORY CLOCK GATES

# A memory gate that the tree left late moves to the nearest clock buffer
# output that puts the macro's clock pin about 0.3 ns ahead of the
# registers: its inputs need up to 0.9 ns of hold and its read path is the
# longest in the core. A buffer left without a load goes.
set memory_lead 0.3
set taps {}
foreach inst [clock_tree::tree_cells [clock_tree::pad_net core_clk]] {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkdelay* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] > 8 } {
    continue
  }
  set corners [clock_report::latencies [clock_tree::sta_pin $output] rise]
  if { [dict exists $corners core_clk $clock_tree::corner] } {
    lappend taps [list $inst $net [dict get $corners core_clk $clock_tree::corner]]
  }
}
foreach gate $memory_gates {
  lassign $gate clock_pin macro_pin
  set old_net [$clock_pin getNet]
  set gate_time [dict get [clock_report::latencies [clock_tree::sta_pin $clock_pin] rise] core_clk $clock_tree::corner]
  set macro_time [dict get [clock_report::latencies [clock_tree::sta_pin $macro_pin] rise] core_clk $clock_tree::corner]
  if { $macro_time < $target - $memory_lead + 0.05 } {
    puts [format "%s stays, its macro clock %.3f ns" [[$clock_pin getInst] getName] $macro_time]
    continue
  }
  set wanted [expr { $target - $memory_lead - ($macro_time - $gate_time) }]
  # A tap's wire to the gate costs about 0.1 ns a 100 um, and a tap
  # further than 300 um may have to go round a macro.
  set box [[$clock_pin getInst] getBBox]
  set best ""
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap inst net time
    set tap_box [$inst getBBox]
    set distance [expr { abs([$tap_box xMin] - [$box xMin]) + abs([$tap_box yMin] - [$box yMin]) }]
    if { $time > $wanted + 0.1 || [clock_tree::microns $distance] > 300 } {
      continue
    }
    set cost [expr { abs($time - $wanted) + 0.001 * [clock_tree::microns $distance] }]
    if { $cost < $best_cost } {
      set best $net
      set best_time $time
      set best_cost $cost
      set best_distance $distance
    }
  }
  if { $best eq "" || $best_time > $gate_time - 0.05 } {
    puts "No earlier clock tap for [[$clock_pin getInst] getName]"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved_time [dict get [clock_report::latencies [clock_tree::sta_pin $macro_pin] rise] core_clk $clock_tree::corner]
  if { $moved_time > $macro_time - 0.1 } {
    $clock_pin disconnect
    $clock_pin connect $old_net
    puts [format "%s stays, a tap %.0f um away gave its macro clock %.3f ns" [[$clock_pin getInst] getName] \
      [clock_tree::microns $best_distance] $moved_time]
    continue
  }
  puts [format "%s moved to a tap %.0f um away, its macro clock from %.3f to %.3f ns" [[$clock_pin getInst] getName] \
    [clock_tree::microns $best_distance] $macro_time $moved_time]
  while { [llength [$old_net getITerms]] == 1 } {
    set driver [lindex [$old_net getITerms] 0]
    set buffer [$driver getInst]
    if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
      break
    }
    set next_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}
estimate_parasitics -placement

# VIDEO CLOCK

clock_tree::balance_vin -placement

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE

# The clocks are propagated from here on, and the port paths' hold is
# repaired against the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# TEST RESET

# In shift and capture the reset comes from vin_vsync, which the tester
# changes 0 ns after the clock edge at the pins, while the tree brings the
# clock to the registers about 3 ns later at the slow corner. Run 12 released
# 1,139 registers up to 2.35 ns inside their removal window. Delay cells
# between the pad and the two reset synchronisers' test inputs hold the
# release back until the removal checks pass with a margin at both corners,
# so that hold repair is not left to pad each branch of the reset trees.
set reset_pad_net [clock_tree::pad_net vin_vsync]
set reset_pins {}
foreach iterm [$reset_pad_net getITerms] {
  if { ![$iterm isOutputSignal] && [string match u_core/u_*_reset/* [[$iterm getInst] getName]] } {
    lappend reset_pins [clock_tree::sta_pin $iterm]
  }
}
if { [llength $reset_pins] == 0 } {
  error "test reset: no reset synchroniser input on vin_vsync"
}
set reset_margin 0.3
set reset_delays 0
while { 1 } {
  set paths [find_timing_paths -path_delay min -from [get_ports vin_vsync] -through $reset_pins]
  set slack [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30 }]
  puts [format "Test reset: worst removal slack %.3f ns with %d delay cells" $slack $reset_delays]
  if { $slack >= $reset_margin || $reset_delays >= 12 } {
    break
  }
  set x 0.0
  set y 0.0
  foreach pin $reset_pins {
    set inst_box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr { $x + [clock_tree::microns [$inst_box xMin]] / [llength $reset_pins] }]
    set y [expr { $y + [clock_tree::microns [$inst_box yMin]] / [llength $reset_pins] }]
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins -location [list $x $y] \
    -buffer_name test_reset_delay_$reset_delays -net_name test_reset_delay_${reset_delays}_net
  incr reset_delays
  estimate_parasitics -placement
}

# FALLING-EDGE REGISTERS' TEST RESET

# The registers on core_clk's falling edge have half a capture period
# after the tester's edge, less the 16 ns input budget, for their recovery:
# behind the delay cells above, run 13b missed it by 0.10 ns at
# u_pointer_fall/stage1[0] at the slow corner. Their removal is checked
# against the falling edge half a period before, so they need no delay.
# Each synchroniser's output gates from its test input on are copied with
# the undelayed test reset in place of the delayed one, and the copy's
# output resets that synchroniser's falling-edge registers. The copy has
# the function of the original.
proc reset_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc reset_root { net } {
  while { 1 } {
    set driver [reset_driver $net]
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set falling_reset_pins {}
foreach inst [$block getInsts] {
  if { [regexp {\$_DFFE?_N} [$inst getName]] } {
    set pin [$inst findITerm RESET_B]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      lappend falling_reset_pins $pin
    }
  }
}
set falling_moved 0
foreach pin $reset_pins {
  set test_pin [sta::sta_to_db_pin $pin]
  set first [$test_pin getInst]
  set prefix [file dirname [$first getName]]
  # the synchroniser's gates from the test input to its output, in order
  set path [list $first]
  set inst $first
  while { 1 } {
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set output [$iterm getNet]
      }
    }
    set next ""
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isOutputSignal] && [file dirname [$load getName]] eq $prefix
           && ![string match {*$_DFF*} [$load getName]] } {
        set next $load
      }
    }
    if { $next eq "" } {
      break
    }
    lappend path $next
    set inst $next
  }
  set sync_output $output
  set loads {}
  foreach reset_pin $falling_reset_pins {
    if { [reset_root [$reset_pin getNet]] eq $sync_output } {
      lappend loads $reset_pin
    }
  }
  if { $loads == {} } {
    continue
  }
  set copies [dict create]
  foreach inst $path {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_fall]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set copy_pin [$copy findITerm [[$iterm getMTerm] getName]]
      if { [$iterm isOutputSignal] } {
        set copy_net [odb::dbNet_create $block [$inst getName]_fall_net]
        $copy_pin connect $copy_net
        dict set copies $net $copy_net
      } elseif { $iterm eq $test_pin } {
        $copy_pin connect $reset_pad_net
      } elseif { [dict exists $copies $net] } {
        $copy_pin connect [dict get $copies $net]
      } else {
        $copy_pin connect $net
      }
    }
  }
  set branch [dict get $copies $sync_output]
  set old_nets {}
  foreach reset_pin $loads {
    lappend old_nets [$reset_pin getNet]
    $reset_pin disconnect
    $reset_pin connect $branch
    incr falling_moved
  }
  # buffers of the old reset tree left without a load go
  foreach net [lsort -unique $old_nets] {
    while { $net ne $sync_output && [llength [$net getITerms]] == 1 } {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if { ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] } {
        break
      }
      set next [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $next
    }
  }
  puts "Test reset: [llength $loads] falling-edge registers reset from an undelayed copy of [join [lmap i $path { $i getName }] {, }]"
}
global_connect
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# REPAIR

repair_timing_helper
detailed_placement
check_placement -verbose

# New cells join the supplies only by the grid's connection rules.
global_connect

estimate_parasitics -placement
clock_report::write 4_cts
