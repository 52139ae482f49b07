# ROUTED DATABASE

# Timing is repaired on the routed chip with its extracted parasitics, since
# the long nets of the register file and its reset tree came out slower after
# routing than the placement estimate the clock tree stage repaired against.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# With both corners in one session, vout_clk's latency mixes them, and the
# video outputs read up to 0.61 ns short of setup here where sign-off, one
# corner at a time, passes them (run 12). Repair stopped on them and left
# real paths behind, so their setup is left to sign-off.
set_false_path -setup -to [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]

# Sign-off's own extraction, one file a corner, so that repair sees the
# slews and loads that sign-off judges (its slow corner carries 1.12 times
# the nominal capacitance).
set spef_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [dict get $spef_names $corner].spef]
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

proc eco_report { stage } {
  puts "eco $stage: setup WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd max] }]] ns,\
    hold WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd min] }]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout
}
eco_report start

# FREE THE ROW SPACE

# Decap cells are taken out and put back afterwards exactly where they
# were, except where a new cell now stands, since the routes were made
# around them. Filler cells go and come back.
set decaps {}
set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match sg13g2_decap_* $name] } {
    lappend decaps [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  } elseif { [string match sg13g2_fill_* $name] } {
    odb::dbInst_destroy $inst
  } else {
    dict set old_masters [$inst getName] $name
    dict set old_places [$inst getName] [$inst getLocation]
  }
}
puts "eco: [llength $decaps] decap cells taken out"

# Cells that are already placed stay where they are.
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# REPAIR

# The first trial on run 9 stopped after 70 minutes of incremental global
# routing with GRT-0183 (heap underflow in the maze router), after the router
# had dropped the non-default rule of many register file clock nets to
# reduce congestion. The clock nets' rules are taken off before the
# incremental global route starts.
# Those nets are routed again under the default rule, which also clears
# spacing faults that the router left round them (run 13's first route kept
# 74, all on Metal2 beside the register file's gated clock roots).
set rule_nets {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    lappend rule_nets $net
  }
}
global_route -start_incremental
# Nets that repair adds or changes have only estimated parasitics, so the
# electrical repair keeps the margins of the repair at global route.
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The antenna diodes count as loads here, and repair_design splits about 60
# nets for fanout. The nets that it adds have no parasitics in this session
# (EST-0027), so it drives them with sg13g2_buf_1 cells across up to 1 mm:
# on run 13b's ECO trials the worst capacitance misses (fanout27963,
# 466 fF) were such buffers. Its new buffers are made sg13g2_buf_4.
set new_buffers 0
foreach inst [$block getInsts] {
  if { ![dict exists $old_masters [$inst getName]] && [regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr new_buffers
  }
}
puts "eco: $new_buffers new buffers of the electrical repair made sg13g2_buf_4"

# repair_design left u_list0/men_q's D at 3.11 ns on run 13b (an o21ai_1
# driving 320 um, slew read from sign-off's extraction). Each driver of a
# pin still over the slew or capacitance limit on an extracted net gets
# sg13g2_buf_4 behind it, or becomes sg13g2_buf_4 if it is a smaller
# buffer; pads and clock nets are left alone.
proc eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend names [lindex [split [string trim $line]] 0]
    }
  }
  return [lsort -unique $names]
}
set eco_drivers [dict create]
foreach name [eco_violators] {
  set inst_name [string map {[ \\[ ] \\]} [file dirname $name]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    puts "eco: no instance for violator $name"
    continue
  }
  set iterm [$inst findITerm [file tail $name]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { [$net getSigType] eq "CLOCK" } {
    continue
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } {
      set master [[$driver getInst] getMaster]
      if { ![$master isBlock] && ![string match sg13g2_IOPad* [$master getName]] } {
        dict set eco_drivers [[$driver getInst] getName] $driver
      }
    }
  }
}
set eco_buffered 0
dict for {name driver} $eco_drivers {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_buf_[12]$} $master] } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    puts "eco: $name from $master to sg13g2_buf_4"
  } elseif { ![regexp {^sg13g2_buf_} $master] } {
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$driver getNet] getName]] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_drive_$eco_buffered -net_name eco_drive_${eco_buffered}_net
    puts "eco: sg13g2_buf_4 behind $name ($master)"
    incr eco_buffered
  }
}
# TCK LEAF BUFFERS

# The tree builder left the tck tree's leaf buffers up to 780 um from the
# TAP's registers, and run14_eco had 32 of them over the 150 ps clock slew
# limit at typical (322 ps at u_tap/ir_shift[3]). Each leaf buffer of tck
# that stands more than 150 um from the centre of its loads moves there.
# tck runs at 20 MHz, and the TAP's registers all hang on these leaves, so
# their skew against each other changes little.
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_*tck_in [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [string match clkbuf_* [[$iterm getInst] getName]] } {
      set leaf 0
      break
    }
    # the tree's dummy loads go with their buffer
    if { [string match clkload* [[$iterm getInst] getName]] } {
      lappend dummies [$iterm getInst]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { !$leaf || $xs == {} } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$box getDX] / 2 }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$box getDY] / 2 }]
  set distance [expr { double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu }]
  if { $distance > 150 } {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach dummy $dummies {
      $dummy setPlacementStatus PLACED
      $dummy setLocation $x $y
    }
    puts [format "eco: %s moved %.0f um to its loads" [$inst getName] $distance]
    incr moved_leaves
  }
}
puts "eco: $moved_leaves tck leaf buffers moved"

# A removed buffer would leave its merged net with the old wires of one
# half, so repair only sizes and adds cells here.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# A resized cell may now overlap its neighbours, so it may move.
# Repair may also have removed some of them.
foreach name $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [dict get $old_masters $name] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN

set touched [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
       && [dict get $old_places $name] eq [$inst getLocation] } {
    continue
  }
  if { ![dict exists $old_masters $name] } {
    lappend new_cells $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rule_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $new_cells] new cells, [dict size $touched] nets to route again"

# DECAP CELLS BACK

# A decap cell comes back only where no new, resized or moved cell stands.
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
       && [dict get $old_places $name] eq [$inst getLocation] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach decap $decaps {
  lassign $decap name master location orient
  lassign $location x y
  set x2 [expr { $x + [$master getWidth] }]
  set free 1
  if { [dict exists $rows $y] } {
    foreach span [dict get $rows $y] {
      if { [lindex $span 0] < $x2 && [lindex $span 1] > $x } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $decaps] decap cells back"
global_connect

# ROUTE

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS

# The nets routed again here get no diodes from the flow's antenna repair:
# run13b_eco broke the antenna rule on 22 nets in sign-off (ratio up to 505,
# rst_n_in on Metal3), where the flow's own database had passed it.
#
# The kit's pad abstract gives an input pad's p2c pin no diffusion area, so
# the whole wire from the pad to its first gates counts against them. On
# run14_eco3, rst_n_in ran 870 um on Metal2 from its pad to the ECO's
# fanout buffer fanout27564, and the diodes that repair_antennas put beside
# that buffer in three rounds were joined to the wire only on Metal3 (ratio
# 556 on Metal2 against 200). A pad net that breaks the rule therefore gets
# sg13g2_buf_4 at the pad, so that the long wire hangs on the buffer's
# output diffusion and the pad's own wire stays a few microns long. The
# other nets get diodes and jumpers from repair_antennas with three
# iterations of its own and a ratio margin of 30. Trials on run14_eco3's
# database, each followed by a detailed route: repair_antennas -jumper_only
# left rst_n_in over the limit; -iterations 3 -ratio_margin 30 added a diode
# and two jumpers and ended with no antenna net and no routing fault; the
# pad buffer is the fix at the cause for pad nets.
proc antenna_net_names { report } {
  set names {}
  set f [open $report]
  while { [gets $f line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      lappend names $name
    }
  }
  close $f
  return [lsort -unique $names]
}

proc clamp { value low high } {
  return [expr { min(max($value, $low), $high) }]
}

proc buffer_pad_net { net driver } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$driver getBBox]
  set inset [expr { 5 * $dbu }]
  set x [clamp [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$core xMin] + $inset }] [expr { [$core xMax] - $inset }]]
  set y [clamp [expr { ([$box yMin] + [$box yMax]) / 2 }] [expr { [$core yMin] + $inset }] [expr { [$core yMax] - $inset }]]
  # decap cells near that point make room; they are not put back
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      continue
    }
    set b [$inst getBBox]
    if { [$b xMax] > $x - 10 * $dbu && [$b xMin] < $x + 10 * $dbu
         && [$b yMax] > $y - 4 * $dbu && [$b yMin] < $y + 4 * $dbu } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set name [$net getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_pad_buffer -net_name eco_pad_net
  set buffer [[[$block findNet $name] getFirstOutput] getInst]
  puts [format "eco: %s gets %s at the pad (%.1f, %.1f), %d decap cells removed" \
    $name [$buffer getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $removed]
  return $buffer
}

set antenna_round 0
while { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$antenna_round.log] > 0 && $antenna_round < 4 } {
  set pad_nets {}
  foreach name [antenna_net_names $::env(REPORTS_DIR)/eco_antennas_$antenna_round.log] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]] } {
        lappend pad_nets [list $net $iterm]
      }
    }
  }
  if { $pad_nets ne {} } {
    global_route -start_incremental -allow_congestion
    set pad_buffers {}
    foreach pair $pad_nets {
      lappend pad_buffers [buffer_pad_net {*}$pair]
    }
    set firmed {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pad_buffers $inst] < 0 } {
        $inst setPlacementStatus FIRM
        lappend firmed $inst
      }
    }
    detailed_placement
    foreach inst $firmed {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
  } else {
    repair_antennas -iterations 3 -ratio_margin 30
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
puts "eco: antenna repair rounds $antenna_round"

# The placer's grid predates the decap cells put back, so it is read again,
# with every cell held where it is, before the fillers go in.
set firmed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend firmed $inst
  }
}
detailed_placement
foreach inst $firmed {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
eco_report end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
