# LAST ECO ON THE ROUTED DATABASE: ANTENNAS AND LOAD LIMITS

# The last antenna misses after flow/eco.tcl. A diode that repair_antennas
# puts beside a gate joins a vertical Metal2 trunk only through a
# horizontal jog, which the router puts on Metal3, so on Metal2 it protects
# nothing: on run15_eco, u_core/net24303 kept a ratio of 352 on Metal2 at
# u_core/place24303/A with eight diodes on the net, all joined on Metal3.
# Here every input pin of a net that breaks the rule gets an
# sg13g2_antennanp in the row above or below, with the diode's pin under the
# gate pin's column, so that the trunk reaches it straight down on Metal2.
# Decap and filler cells make room; logic cells are never moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set spef_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [dict get $spef_names $corner].spef]
}

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco antenna: $removed filler cells taken out"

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
set dbu [$block getDbUnitsPerMicron]
set pin_high [expr { round(1.05 * $dbu) }]
set diodes 0

proc column_diode { net iterm } {
  global block diode_master first_row row_height site_width pin_high diodes
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set x0 [expr { [$first_row xMin] + $site_width * int(ceil(double($px - $pin_high - [$first_row xMin]) / $site_width)) }]
  set x1 [expr { $x0 + [$diode_master getWidth] }]
  set y_gate [lindex [$inst getLocation] 1]
  foreach rows {1 -1 2 -2} {
    set y0 [expr { $y_gate + $rows * $row_height }]
    set fill {}
    set blocked 0
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if { [$b yMin] == $y0 && [$b xMin] < $x1 && [$b xMax] > $x0 } {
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
    set diode [odb::dbInst_create $block $diode_master eco_column_diode_$diodes]
    $diode setOrient $orient
    $diode setLocation $x0 $y0
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    puts "eco antenna: [$diode getName] under [$inst getName]/[[$iterm getMTerm] getName]\
      ([llength $fill] decap or filler cells removed)"
    incr diodes
    return 1
  }
  puts "eco antenna: no free column site for [$inst getName]/[[$iterm getMTerm] getName]"
  return 0
}

# LOAD LIMITS

# The ECO's antenna rounds add diodes and route nets again after its
# electrical repair: on run15_eco, u_core/_280_ (sg13g2_inv_1) drove
# 328.9 fF over 300 um at slow in sign-off. A driver still over its
# capacitance or slew limit on sign-off's extraction becomes the next size
# of its cell where the decap and filler cells beside it make room; pads,
# macros and clock nets are left alone.
proc load_violators {} {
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
proc resize_violators {} {
  global block
  set resized_nets {}
  set resized 0
  foreach name [load_violators] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if { $inst eq "NULL" } {
      puts "eco antenna: no instance for violator $name"
      continue
    }
    set iterm [$inst findITerm [file tail $name]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if { [$master isBlock] || ![regexp {^(sg13g2_[a-z0-9]+)_([124])$} [$master getName] -> family size] } {
        puts "eco antenna: [$cell getName] ([$master getName]) left alone"
        continue
      }
      set bigger [[ord::get_db] findMaster ${family}_[expr { 2 * $size }]]
      if { $bigger eq "NULL" } {
        puts "eco antenna: no larger cell than [$master getName]"
        continue
      }
      lassign [$cell getLocation] x y
      set x1 [expr { $x + [$bigger getWidth] }]
      set fill {}
      set blocked 0
      foreach other [$block getInsts] {
        set b [$other getBBox]
        if { $other ne $cell && [$b yMin] == $y && [$b xMin] < $x1 && [$b xMax] > $x } {
          if { [regexp {^sg13g2_(decap|fill)_} [[$other getMaster] getName]] } {
            lappend fill $other
          } else {
            set blocked 1
          }
        }
      }
      if { $blocked } {
        puts "eco antenna: no room to resize [$cell getName] ([$master getName])"
        continue
      }
      foreach other $fill {
        odb::dbInst_destroy $other
      }
      $cell swapMaster $bigger
      foreach pin [$cell getITerms] {
        if { [$pin getNet] ne "NULL" && [lsearch {POWER GROUND} [[$pin getNet] getSigType]] < 0 } {
          lappend resized_nets [$pin getNet]
        }
      }
      puts "eco antenna: [$cell getName] from [$master getName] to [$bigger getName] for $name"
      incr resized
    }
  }
  puts "eco antenna: $resized drivers resized"
  return [lsort -unique $resized_nets]
}

# ANTENNAS

# Both repairs share one incremental route a round: the resized cells'
# nets in the first, and the antenna nets with their new diodes.
set round 0
set resize 1
while { $round < 2 } {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.log]
  if { $antenna_nets == 0 && !$resize } {
    break
  }
  global_route -start_incremental -allow_congestion
  set nets {}
  if { $resize } {
    set nets [resize_violators]
    set resize 0
  }
  foreach name [antenna_net_names $::env(REPORTS_DIR)/eco_antenna_$round.log] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]] } {
        column_diode $net $iterm
      }
    }
    lappend nets $net
  }
  if { $nets eq {} } {
    break
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
puts "eco antenna: $round rounds, $diodes column diodes"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
