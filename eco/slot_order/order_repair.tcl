# Repair of the slot-order ECO's new logic on its routed database, with
# sign-off's extraction of that database.
#
# On run20_eco_ant_order the ECO's placement estimate gave the registers
# driven again +1.619 ns of setup, and sign-off read -2.770 ns at slow
# (u_core/u_fetch/state[4] to slot[2]) with six pins over the slew limit and
# one over the capacitance limit, all on nets of the fetch that reach new
# cells: v1.2's fetch spans about 800 um from top to bottom, and the copied
# gates and the old gates whose nets they join drive wires of 130 to 330 fF
# with single-strength cells. Only the new cells and the nets that reach
# them are free here; every v1.2 cell stays where it is, with its size.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_repair_in.odb 6_0_repair_in.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
# as in flow/eco.tcl: with both corners loaded the video outputs read short
# of setup where sign-off, one corner at a time, passes them
set_false_path -setup -to [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]

set spef_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(ORDER_SPEF_DIR) [dict get $spef_names $corner].spef]
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# v1.2's cells, from the export that the netlist patch read
package require json
set stream [open $::env(ORDER_START)]
set start [json::json2dict [read $stream]]
close $stream
set v12 [dict create]
foreach inst [dict get $start instances] {
  dict set v12 [dict get $inst name] 1
}

proc order_report { stage } {
  puts "order repair $stage: setup WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd max] }]] ns,\
    hold WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd min] }]] ns"
  foreach path [find_timing_paths -path_delay max -group_path_count 3 -sort_by_slack] {
    puts "order repair $stage: setup [format %.3f [get_property $path slack]] ns from\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
order_report start

# FREE NETS AND CELLS

# The ECO's cells (not in v1.2's export, diodes aside) and every net that
# reaches one are free; every other cell and net is dont_touch.
set new_cells {}
set free_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $v12 [$inst getName]] || [regexp {^sg13g2_(fill|decap|antenna)} $master] } {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set free_nets [$net getName] 1
    }
  }
}
puts "order repair: [llength $new_cells] ECO cells, [dict size $free_nets] free nets"

# Decap cells in the 12 x 8 um tiles round every pin of a free net make
# room for buffers and larger cells; they come back where nothing new
# stands. Filler cells go and come back.
set tile_x [expr { 12 * $dbu }]
set tile_y [expr { 8 * $dbu }]
set near [dict create]
dict for {name flag} $free_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set near [expr { $x / $tile_x + $dx }],[expr { $y / $tile_y + $dy }] 1
      }
    }
  }
}
set decaps {}
set old_places [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_fill_* $master] } {
    odb::dbInst_destroy $inst
    continue
  }
  lassign [$inst getLocation] x y
  if { [string match sg13g2_decap_* $master] && [dict exists $near [expr { $x / $tile_x }],[expr { $y / $tile_y }]] } {
    lappend decaps [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set old_places [$inst getName] [list [$inst getLocation] $master]
}
puts "order repair: [llength $decaps] decap cells taken out"

set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}
# The resizer cannot buffer a net whose loads are dont_touch (RSZ-3006 on
# run17_eco_ant_slot), so the v1.2 cells on a free net stay free too; one
# that repair resizes is reported and may move.
set free_insts [dict create]
dict for {name flag} $free_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set free_insts [[$iterm getInst] getName] 1
  }
}
set held_objects {}
foreach inst [$block getInsts] {
  if { [dict exists $v12 [$inst getName]] && ![dict exists $free_insts [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held_objects [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $free_nets [$net getName]] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}

# REPAIR

global_route -start_incremental
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# the nets that repair adds have no extracted parasitics (EST-0027); as in
# flow/eco.tcl, its single and double strength buffers are made sg13g2_buf_4
set made 0
foreach inst [$block getInsts] {
  if { ![dict exists $old_places [$inst getName]] && [regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr made
  }
}
puts "order repair: $made new buffers made sg13g2_buf_4"
# Pin swapping and gate cloning reconnect a free cell's other inputs, whose
# nets may be held (ODB-0372 on u_core/u_fetch/_3697_/A in the first run).
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# In the first run repair_timing could not buffer eco_slot_876/Y and
# u_core/u_fetch/_3697_/Y (RSZ-0075) and stopped at -0.391 ns. Every driver
# on a path still under 0.1 ns of setup slack whose free net spans more than
# 100 um (half the perimeter of its pins' box) gets sg13g2_buf_4 beside
# it, as flow/eco.tcl does for its last slew misses; a buffer's own net is
# left alone. Then repair_timing sizes again.
proc long_drivers { slack_limit length_limit } {
  global block dbu free_nets
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 5 -slack_max $slack_limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set name [get_full_name $pin]
      # the database keeps the brackets of bus bits escaped
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
      if { $inst eq "NULL" || [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      set iterm [$inst findITerm [file tail $name]]
      set net [$iterm getNet]
      if { $net eq "NULL" || ![dict exists $free_nets [$net getName]] } {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set b [[$other getInst] getBBox]
        lappend xs [$b xMin]
        lappend ys [$b yMin]
      }
      set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
      if { $span > $length_limit } {
        dict set found [$net getName] [list $inst $span]
      }
    }
  }
  return $found
}
set long_buffers 0
dict for {net_name entry} [long_drivers 0.1 100] {
  lassign $entry inst span
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_order_buffer_$long_buffers -net_name eco_order_buffer_${long_buffers}_net
  puts [format "order repair: sg13g2_buf_4 behind %s (%s), %.0f um" [$inst getName] $net_name $span]
  incr long_buffers
}
puts "order repair: $long_buffers long nets on failing paths buffered"
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
order_report repaired
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -verbose
foreach name $held_objects {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    $net setDoNotTouch 0
  }
}

# a cell that repair resized may move
set resized_v12 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_places $name] && [lindex [dict get $old_places $name] 1] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    if { [dict exists $v12 $name] } {
      puts "order repair: v1.2 cell $name resized from [lindex [dict get $old_places $name] 1] to [[$inst getMaster] getName]"
      incr resized_v12
    }
  }
}
puts "order repair: $resized_v12 v1.2 cells resized"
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
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_places $name] && [dict get $old_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $old_places $name] } {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "order repair: $added cells added, [dict size $touched] nets to route again"

# decap cells back where nothing new stands
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_places $name] && [dict get $old_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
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
    $inst setPlacementStatus FIRM
    incr restored
  }
}
puts "order repair: $restored of [llength $decaps] decap cells back"
global_connect

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_order_repair.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/order_repair_route_drc.rpt -droute_end_iter 64 -verbose 1

set left [check_antennas -report_file $::env(REPORTS_DIR)/order_repair_antennas.log]
puts "order repair: $left nets over the antenna rule after routing"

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
order_report end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
