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

# As in flow/eco_antenna.tcl (v1.2's last ECO, which this revision does not
# change): every input pin of a net that breaks the rule gets an
# sg13g2_antennanp in the row above or below, with the diode's pin under the
# gate pin's column, so that the Metal2 trunk reaches it straight down. A
# diode that repair_antennas puts beside the gate joins the trunk through a
# Metal3 jog and protects nothing on Metal2 (run15_eco). Decap and filler
# cells make room; logic cells are never moved.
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

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# the diode's pin spans 0.38 to 1.05 um of its width
set pin_high [expr { round(1.05 * $dbu) }]
set diodes 0
set diode_index 0

# A pin with no free site in its column gets its diode in a free site up to
# eight sites to either side, in its own row or the two above and below: a
# diode there joins the pin through Metal2 or Metal3 and protects the layers
# above (on run17_eco_ant_slot the last net broke the rule on Metal4 at
# eco_slot_793/A, whose column was taken in four rows).
proc diode_places { x0 } {
  global site_width
  set places {}
  foreach rows {1 -1 2 -2} {
    lappend places [list $x0 $rows]
  }
  foreach shift {1 2 3 4 5 6 7 8} {
    foreach side {-1 1} {
      foreach rows {0 1 -1 2 -2} {
        lappend places [list [expr { $x0 + $side * $shift * $site_width }] $rows]
      }
    }
  }
  return $places
}

# the placement rows, by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
  set b [$row getBBox]
  dict lappend row_spans [$b yMin] [list [$b xMin] [$b xMax]]
}
proc row_covers { x0 x1 y0 } {
  global row_spans
  if { ![dict exists $row_spans $y0] } {
    return 0
  }
  foreach span [dict get $row_spans $y0] {
    if { [lindex $span 0] <= $x0 && [lindex $span 1] >= $x1 } {
      return 1
    }
  }
  return 0
}

# hard placement blockages (the macros' halos): a row may run under one, and
# a diode placed there fails the placement check (DPL-0033, "placed in rows",
# on run20_eco_ant_order)
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set b [$blockage getBBox]
    lappend hard_blockages [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
proc under_blockage { x0 y0 x1 y1 } {
  global hard_blockages
  foreach box $hard_blockages {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
      return 1
    }
  }
  return 0
}

proc column_diode { net iterm } {
  global block diode_master first_row row_height site_width pin_high diodes row_spans
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set column [expr { [$first_row xMin] + $site_width * int(ceil(double($px - $pin_high - [$first_row xMin]) / $site_width)) }]
  set y_gate [lindex [$inst getLocation] 1]
  foreach place [diode_places $column] {
    lassign $place x0 rows
    set x1 [expr { $x0 + [$diode_master getWidth] }]
    set y0 [expr { $y_gate + $rows * $row_height }]
    if { ![row_covers $x0 $x1 $y0] || [under_blockage $x0 $y0 $x1 [expr { $y0 + $row_height }]] } {
      continue
    }
    set fill {}
    set blocked 0
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if { [$b yMin] < $y0 + $row_height && [$b yMax] > $y0 && [$b xMin] < $x1 && [$b xMax] > $x0 } {
        if { [regexp {^sg13g2_(decap|fill)_} [[$other getMaster] getName]] } {
          lappend fill $other
        } else {
          set blocked 1
        }
      }
    }
    if { $blocked } {
      continue
    }
    foreach other $fill {
      odb::dbInst_destroy $other
    }
    set orient [expr { (($y0 - [$first_row yMin]) / $row_height) % 2 ? "MX" : "R0" }]
    # a database that has been through this session once already has
    # diodes of these names (slot-order-repair after slot-order)
    global diode_index
    while { [$block findInst eco_slot_diode_$diode_index] ne "NULL" } {
      incr diode_index
    }
    set diode [odb::dbInst_create $block $diode_master eco_slot_diode_$diode_index]
    incr diode_index
    $diode setOrient $orient
    $diode setLocation $x0 $y0
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    puts "slot eco: [$diode getName] at [expr { ($x0 - $column) / $site_width }] sites and $rows rows\
      from [$inst getName]/[[$iterm getMTerm] getName] ([llength $fill] decap or filler cells removed)"
    incr diodes
    return 1
  }
  puts "slot eco: no free site for a diode at [$inst getName]/[[$iterm getMTerm] getName]"
  return 0
}

set antenna_round 0
while { $antenna_round < 3 } {
  if { [check_antennas -report_file $::env(REPORTS_DIR)/slot_eco_antennas_$antenna_round.log] == 0 } {
    break
  }
  global_route -start_incremental -allow_congestion
  set nets {}
  foreach name [antenna_net_names $::env(REPORTS_DIR)/slot_eco_antennas_$antenna_round.log] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]] } {
        column_diode $net $iterm
      }
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend nets $name
  }
  puts "slot eco: antenna round $antenna_round, [llength $nets] nets: [join $nets { }]"
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/slot_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
puts "slot eco: antenna repair rounds $antenna_round, $diodes column diodes"
set left [check_antennas -report_file $::env(REPORTS_DIR)/slot_eco_antennas_end.log]
puts "slot eco: $left nets over the antenna rule after the repair"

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
