package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# With both corners in one session the video outputs read short of setup
# where sign-off passes them (flow/eco.tcl), and the ECO does not touch them.
set_false_path -setup -to [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(SLOT_ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
set combinational [dict create]
foreach name [dict get $patch combinational] {
  dict set combinational $name 1
}

# FREE THE ROW SPACE

# Filler cells go and come back, and the decap cells round a new cell's
# starting place go and come back where no new cell stands. Every other
# cell is held where it is. Taking all of v1.2's 106,000 decap cells out
# and putting them back one by one had not ended after 15 minutes in a trial
# on run17; with them all held, the legaliser moved new cells up to 378 um.
set old_places [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_fill_* $master] } {
    odb::dbInst_destroy $inst
  } else {
    dict set old_places [$inst getName] [$inst getLocation]
  }
}

# The held cells are kept by name: a handle of a cell that the ECO
# destroys later must not be used again. On run17_eco_ant_slot's first run,
# setting the placement status through the handles of the dead and decap
# cells destroyed below corrupted the database's instance name table, so that
# filler_placement and the router's lookups hung or failed afterwards.
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

global_route -start_incremental

# NEW CELLS

proc patch_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind name
  if { $kind eq "database" } {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "slot eco: no net $name in the database"
    }
    return $net
  }
  set net [$block findNet eco_slot_net_$name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block eco_slot_net_$name]
  }
  return $net
}

set touched [dict create]
set new_insts {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend new_insts $inst
  dict for {pin reference} [dict get $cell connections] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# SINKS DRIVEN AGAIN

set orphans {}
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [dict get $rewire instance]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  set old [$iterm getNet]
  if { [$old getName] ne [dict get $rewire old] } {
    error "slot eco: [dict get $rewire instance]/[dict get $rewire pin] is on [$old getName], not [dict get $rewire old]"
  }
  $iterm disconnect
  set net [patch_net [dict get $rewire net]]
  $iterm connect $net
  dict set touched [$net getName] 1
  dict set touched [$old getName] 1
  lappend orphans $old
}

# DEAD LOGIC

# A net is dead when only antenna diodes read it. Its combinational driver
# and its diodes go, and the driver's inputs are looked at in turn.
proc net_is_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

set removed {}
set queue $orphans
while { $queue ne {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [$net isSpecial] || ![net_is_dead $net] } {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq {} || ![dict exists $combinational [[$driver getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_antenna* [[$inst getMaster] getName]] } {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && [$iterm isInputSignal] && [lsearch {POWER GROUND} [$input getSigType]] < 0 } {
      lappend queue $input
      dict set touched [$input getName] 1
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "slot eco: [llength $new_insts] cells added, [llength $removed] cells removed"
set stream [open $::env(REPORTS_DIR)/slot_eco_removed.txt w]
puts $stream [join $removed "\n"]
close $stream

# PLACEMENT OF THE NEW CELLS

# Each new cell starts at the mean of the cells it connects to that already
# have a place, and the legaliser moves only new cells. Nets with more than
# ten pins count only where a cell has no other placed neighbour: on
# run17_eco_ant_slot's first ECO, the copies of one slot's gates that read a
# buffered broadcast net (net27762, eight loads) started near its buffer,
# 350 um from their slot, and the old inverter u_core/g_stage[4].u_slot/_3291_
# then drove that wire on the crossbar's path into u_bank1 (setup -0.351 ns
# at slow in sign-off).
proc connected_places { inst placed limit } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    if { $limit > 0 && [llength [$net getITerms]] > $limit } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [dict exists $placed [$neighbour getName]] } {
        lassign [dict get $placed [$neighbour getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list $xs $ys]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $old_places [$inst getName]] } {
    dict set placed [$inst getName] [dict get $old_places [$inst getName]]
  }
}
set waiting $new_insts
set limit 10
while { $waiting ne {} } {
  set next {}
  foreach inst $waiting {
    lassign [connected_places $inst $placed $limit] xs ys
    if { $xs eq {} } {
      lappend next $inst
      continue
    }
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
  if { [llength $next] == [llength $waiting] } {
    if { $limit == 0 } {
      error "slot eco: [llength $next] new cells connect to no placed cell"
    }
    set limit 0
  } else {
    set limit 10
  }
  set waiting $next
}

# decap cells in the 12 x 8 um tiles round each starting place
set tile_x [expr { 12 * $dbu }]
set tile_y [expr { 8 * $dbu }]
set near [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set column [expr { $x / $tile_x }]
  set row [expr { $y / $tile_y }]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set near [expr { $column + $dx }],[expr { $row + $dy }] 1
    }
  }
}
set decaps {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [dict exists $near [expr { $x / $tile_x }],[expr { $y / $tile_y }]] } {
    lappend decaps [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    dict unset old_places [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "slot eco: [llength $decaps] decap cells taken out ([clock format [clock seconds] -format %T])"
detailed_placement
check_placement -verbose

# decap cells back where no new cell stands
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $old_places $name] || [dict get $old_places $name] ne [$inst getLocation] } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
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
    lappend held $name
    dict set old_places $name $location
    incr restored
  }
}
puts "slot eco: $restored of [llength $decaps] decap cells back ([clock format [clock seconds] -format %T])"

# TIMING OF THE NEW PATHS

estimate_parasitics -placement
proc slot_report { stage } {
  global patch
  set worst [dict create max 1e9 min 1e9]
  foreach rewire [dict get $patch rewires] {
    set pin [get_pins "[dict get $rewire instance]/[dict get $rewire pin]"]
    foreach delay {max min} {
      foreach path [find_timing_paths -to $pin -path_delay $delay] {
        dict set worst $delay [expr { min([dict get $worst $delay], [get_property $path slack]) }]
      }
    }
  }
  puts "slot eco $stage: setup WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd max] }]] ns,\
    hold WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd min] }]] ns;\
    changed registers setup [format %.3f [dict get $worst max]] ns, hold [format %.3f [dict get $worst min]] ns"
  # get_property gives the slack in ns, worst_slack_cmd in seconds
  foreach path [find_timing_paths -path_delay max -group_path_count 3 -sort_by_slack] {
    puts "slot eco $stage: setup [format %.3f [get_property $path slack]] ns from\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
slot_report placed

# Only the new cells and nets may be sized or buffered: every cell and net
# of v1.2 is held with dont_touch while the new logic is repaired. The copied
# gates come at the synthesis sizes, without the buffers that the flow puts
# on their fanout.
# The resizer cannot buffer a net whose loads are dont_touch, and the new
# loads can put an old net over its fanout or capacitance limit. So the
# nets that reach a new cell stay free, and so do their old loads and the
# registers driven again, during the electrical repair; an old cell that it
# resizes is reported and may move to a legal site.
set free_nets [dict create]
set free_insts [dict create]
foreach rewire [dict get $patch rewires] {
  dict set free_insts [dict get $rewire instance] 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    dict set free_nets [$net getName] 1
    foreach other [$net getITerms] {
      dict set free_insts [[$other getInst] getName] 1
    }
  }
}
set old_masters [dict create]
set held_objects {}
foreach inst [$block getInsts] {
  if { [dict exists $old_places [$inst getName]] } {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
    if { ![dict exists $free_insts [$inst getName]] } {
      $inst setDoNotTouch 1
      lappend held_objects $inst
    }
  }
}
foreach net [$block getNets] {
  if { ![dict exists $free_nets [$net getName]] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held_objects $net
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach name [dict keys $free_insts] {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [dict exists $old_places $name] } {
    $inst setDoNotTouch 1
    lappend held_objects $inst
  }
}
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
foreach object $held_objects {
  $object setDoNotTouch 0
}
set resized 0
foreach name [dict keys $free_insts] {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [dict exists $old_masters $name]
       && [[$inst getMaster] getName] ne [dict get $old_masters $name] } {
    puts "slot eco: $name resized from [dict get $old_masters $name] to [[$inst getMaster] getName]"
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "slot eco: $resized old cells resized"
detailed_placement
slot_report repaired
foreach name $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus PLACED
  }
}

# ROUTE

foreach inst [$block getInsts] {
  if { ![dict exists $old_places [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "slot eco: $rerouted nets to route again"

global_connect

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_slot_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/slot_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# The antenna rounds and the fill run in a session of their own
# (slot_eco_antenna.tcl), which starts from the database saved here.
orfs_write_db $::env(RESULTS_DIR)/6_0_slot_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_slot_routed.sdc
