# REPEATERS ON LONG CLOCK TREE HOPS: A TRIAL AT THE TREE STAGE
#
# A diagnostic, not a flow stage. Loads 4_cts.odb/.sdc of a scratch variant
# (copies of a run's), measures core_clk's register arrivals at the slow
# corner on placement parasitics as flow/cts.tcl does, then gives every
# clock tree net (driver clkbuf_*) whose loads lie more than HOP_MIN_UM
# (default 400) um from the driver a repeater (sg13g2_buf_16) for those far
# loads, halfway between the driver and their centre (HOP_AT = half, the
# default) or at their centre (HOP_AT = far), legalises, and measures
# again; the ten latest pins after it are printed. Nothing is written back. See runs/sixth_signoff.rst.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=trial_hops NUM_CORES=2 \
#     run RUN_SCRIPT=$PWD/flow/trials/hop_repeaters.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] .. clock_report.tcl]
source [file join [file dirname [info script]] .. clock_tree.tcl]
set_thread_count $::env(NUM_CORES)
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]

set limit 400.0
if { [info exists ::env(HOP_MIN_UM)] } {
  set limit $::env(HOP_MIN_UM)
}
set at half
if { [info exists ::env(HOP_AT)] } {
  set at $::env(HOP_AT)
}
set block [ord::get_db_block]

proc spread { title } {
  estimate_parasitics -placement
  set sinks [clock_report::sinks]
  if { ![dict exists $sinks core_clk slow] } {
    error "hop trial: no core_clk arrivals at slow"
  }
  set times [dict get $sinks core_clk slow]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "hop trial %s: core_clk slow, %d pins, min %.3f mean %.3f max %.3f, spread %.3f ns" \
    $title [llength $times] $low [clock_report::mean $times] $high [expr { $high - $low }]]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [clock_tree::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [clock_tree::microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

spread before

set hops {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
    }
  }
  if { $net eq "" } {
    continue
  }
  lassign [centre_of $inst] x y
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [centre_of [$iterm getInst]] lx ly
    if { abs($lx - $x) + abs($ly - $y) > $limit } {
      lappend far $iterm
    }
  }
  if { $far != {} } {
    lappend hops [list $inst $x $y $far]
  }
}

set added 0
foreach hop $hops {
  lassign $hop inst x y far
  lassign [clock_tree::centre $far] fx fy
  set pins {}
  foreach iterm $far {
    lappend pins [clock_tree::sta_pin $iterm]
  }
  if { $at eq "far" } {
    set location [list $fx $fy]
  } else {
    set location [list [expr { ($x + $fx) / 2 }] [expr { ($y + $fy) / 2 }]]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
    -buffer_name clkbuf_hop_$added -net_name clknet_hop_$added
  incr added
}
puts "hop trial: $added repeaters on [llength $hops] tree nets with loads over $limit um away"
detailed_placement
foreach inst [$block getInsts] {
  if { [string match clkbuf_hop_* [$inst getName]] } {
    lassign [centre_of $inst] hx hy
    puts [format "hop trial: %s at (%.0f, %.0f)" [$inst getName] $hx $hy]
  }
}
spread after
set late {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match *lgcp* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    continue
  }
  set latencies [clock_report::register_latencies $pin]
  if { [dict exists $latencies core_clk slow] } {
    lappend late [list [dict get $latencies core_clk slow] [get_full_name $pin]]
  }
}
foreach row [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
  puts [format "hop trial: late %.3f %s" {*}$row]
}
