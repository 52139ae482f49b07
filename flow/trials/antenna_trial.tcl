# ANTENNA REPAIR TRIALS ON A ROUTED ECO DATABASE
#
# A diagnostic, not a flow stage. Run through ORFS's run target in a scratch
# variant whose 6_0_eco_in.odb/.sdc are copies of the database to try, with
# ANT_MODE = jumper, margin or padbuf; see runs/fifth_signoff.rst.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#     FLOW_VARIANT=ant_margin NUM_CORES=1 run RUN_SCRIPT=$PWD/flow/trials/antenna_trial.tcl
# The padbuf mode clears decap cells in a wide box for the trial only; the ECO
# (flow/eco.tcl) clears a smaller one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set n 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } { odb::dbInst_destroy $inst; incr n }
}
puts "trial: $n fillers removed"
puts "trial: antenna nets before [check_antennas -report_file $::env(REPORTS_DIR)/ant_before.log]"
set mode $::env(ANT_MODE)
if { $mode eq "jumper" } {
  repair_antennas -jumper_only -iterations 3
} elseif { $mode eq "column" } {
  # A diode beside a gate joins a vertical Metal2 trunk only through a
  # horizontal jog, which the router puts on Metal3, so on Metal2 it
  # protects nothing. Here each input pin of the net gets a diode in the
  # row above or below whose pin lies under the gate pin's column, so that
  # the trunk can reach it straight down on Metal2.
  global_route -start_incremental -allow_congestion
  set net [$block findNet $::env(ANT_NET)]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set x_origin [[[lindex [$block getRows] 0] getBBox] xMin]
  set site 480
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [string match sg13g2_antennanp [[$inst getMaster] getName]] } { continue }
    set pb [$iterm getBBox]
    set px [expr { ([$pb xMin] + [$pb xMax]) / 2 }]
    # diode origin on the site grid with its pin (0.38 to 1.05 um) over px
    set x0 [expr { $x_origin + $site * int(ceil(double($px - 1050 - $x_origin) / $site)) }]
    set y_gate [lindex [$inst getLocation] 1]
    set placed 0
    foreach dy {3780 -3780 7560 -7560} {
      set y0 [expr { $y_gate + $dy }]
      set x1 [expr { $x0 + [$master getWidth] }]
      set blockers {}
      set blocked 0
      foreach other [$block getInsts] {
        set ob [$other getBBox]
        if { [$ob yMin] == $y0 && [$ob xMin] < $x1 && [$ob xMax] > $x0 } {
          if { [regexp {^sg13g2_(decap|fill)_} [[$other getMaster] getName]] } {
            lappend blockers $other
          } else {
            set blocked 1
          }
        }
      }
      if { $blocked } { continue }
      foreach other $blockers { odb::dbInst_destroy $other }
      set row_orient [expr { (($y0 - [[[lindex [$block getRows] 0] getBBox] yMin]) / 3780) % 2 ? "MX" : "R0" }]
      set diode [odb::dbInst_create $block $master column_diode_$count]
      $diode setOrient $row_orient
      $diode setLocation $x0 $y0
      $diode setPlacementStatus FIRM
      [$diode findITerm A] connect $net
      puts "trial: [$diode getName] at $x0 $y0 ($row_orient) under [$inst getName]/[[$iterm getMTerm] getName] x=$px, [llength $blockers] fill cells removed"
      incr count
      set placed 1
      break
    }
    if { !$placed } { puts "trial: no column site for [$inst getName]" }
  }
  global_connect
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental -allow_congestion
} elseif { $mode eq "rejumper" } {
  # the net's diodes go, its wire is routed again globally, and jumpers
  # alone are tried on the fresh route
  global_route -start_incremental -allow_congestion
  set net [$block findNet $::env(ANT_NET)]
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental -allow_congestion
  repair_antennas -jumper_only -iterations 3
} elseif { $mode eq "margin" } {
  repair_antennas -ratio_margin 30 -iterations 3
} elseif { $mode eq "padbuf" } {
  global_route -start_incremental -allow_congestion
  set pin [$block findITerm u_pad_rst_n/u_io/p2c]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set core [$block getCoreArea]
  set y [expr {[$core yMax] / 1000.0 - 8.0}]
  puts "trial: pad pin at $x, buffer at $x $y"
  set nd 0
  foreach inst [$block getInsts] {
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      set l [$inst getLocation]
      if { abs([lindex $l 0] / 1000.0 - $x) < 30 && abs([lindex $l 1] / 1000.0 - $y) < 20 } { odb::dbInst_destroy $inst; incr nd }
    }
  }
  puts "trial: $nd decaps removed near the pad"
  set net [$block findNet rst_n_in]
  odb::dbWire_destroy [$net getWire]
  insert_buffer -buffer_cell sg13g2_buf_4 -net rst_n_in -location [list $x $y] \
    -buffer_name rst_n_in_padbuf -net_name rst_n_in_core
  set b [[[$block findNet rst_n_in] getFirstOutput] getInst]
  puts "trial: new buffer [$b getName] at [$b getLocation]"
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ne $b } { $inst setPlacementStatus FIRM }
  }
  detailed_placement
  puts "trial: buffer placed at [$b getLocation]"
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" } { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental -allow_congestion
}
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/ant_route_drc.rpt
puts "trial: antenna nets after [check_antennas -report_file $::env(REPORTS_DIR)/ant_after.log]"
write_db $::env(RESULTS_DIR)/ant_after.odb
