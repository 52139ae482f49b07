package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_slot_routed.odb 6_0_slot_routed.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_false_path -setup -to [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# v1.2's cells, from the export that the netlist patch read
set stream [open $::env(SLOT_ECO_START)]
set start [json::json2dict [read $stream]]
close $stream
set old_places [dict create]
foreach inst [dict get $start instances] {
  dict set old_places [dict get $inst name] [dict get $inst location]
}

# ANTENNAS

set antenna_round 0
while { [check_antennas -report_file $::env(REPORTS_DIR)/slot_eco_antennas_$antenna_round.log] > 0 && $antenna_round < 3 } {
  # With diodes the router stopped on run17_eco_ant_slot, in the first
  # session and again in this one (DRT-0297, then DRT-0106 "Component pin
  # ANTENNA_713/Y not found" for a diode whose only pin is A), so the
  # repair adds jumpers only.
  repair_antennas -jumper_only -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/slot_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
puts "slot eco: antenna repair rounds $antenna_round"

# FILL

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

# cells that the ECO added, for the records and the layout picture
set stream [open $::env(REPORTS_DIR)/slot_eco_added.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $old_places [$inst getName]] || [regexp {^sg13g2_(fill|decap)_} $master] } {
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] $master \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
close $stream

estimate_parasitics -global_routing
puts "slot eco end: setup WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd max] }]] ns,\
  hold WNS [format %.3f [expr { 1e9 * [sta::worst_slack_cmd min] }]] ns (global routing estimate)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
