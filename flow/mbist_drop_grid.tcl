set results $::env(DROP_RESULTS)
set label $::env(DROP_LABEL)
set work $::env(DROP_WORK)
set limit_percent 2.0
# a reference workload is reported against the limit but not judged
set reference [expr { [info exists ::env(DROP_REFERENCE)] && $::env(DROP_REFERENCE) eq "1" }]
set supply 1.2

read_db $results/6_final.odb
set block [ord::get_db_block]

# POWER

# The cells' power at the margin, written by mbist_drop.tcl. The pads have
# none on the core supply.
set scene [sta::cmd_scene]
set table [open [file join $work ${label}_instances.tsv] r]
set cells 0
while { [gets $table line] >= 0 } {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "mbist drop: FAIL $label: instance $name is not in the database"
    exit 1
  }
  psm::set_inst_power $inst $scene $watts
  incr cells
}
close $table
if { $cells == 0 } {
  puts "mbist drop: FAIL $label: no cell power in [file join $work ${label}_instances.tsv]"
  exit 1
}

# SUPPLY SOURCES

# The flow makes every stripe of the core grid a pin of its net, and the
# solver would feed the grid at each of them. The stripes are kept as plain
# wires, and only the bond pads of the supply pads remain as sources.
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bond_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne [dict get $pad_masters $net_name] } {
      continue
    }
    set bond [$block findInst "IO_BOND_[$inst getName]"]
    if { $bond eq "NULL" } {
      puts "mbist drop: FAIL supply pad [$inst getName] has no bond pad"
      exit 1
    }
    set box [$bond getBBox]
    lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { [llength $bond_boxes] == 0 } {
    puts "mbist drop: FAIL no supply pads of $net_name"
    exit 1
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set port ""
  foreach bterm [$net getBTerms] {
    set port $bterm
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach box $bond_boxes {
    odb::dbBox_create $pin $layer {*}$box
  }
  $pin setPlacementStatus FIRM
  dict set sources $net_name [llength $bond_boxes]
}

# GRID RESISTANCE

# The database's layers carry the flow's wire resistance per unit length for
# parasitic estimates (Metal1 1.37 against 0.135 ohm per square), and the
# solver reads that field as sheet resistance. The kit's technology LEF
# values are set back before the solve.
set tech_lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef r]
set layer_name ""
set restored 0
set values {}
foreach line [split [read $tech_lef] \n] {
  if { [regexp {^LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer_name $name
  } elseif { [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name } {
    set layer_name ""
  } elseif { $layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if { $layer ne "NULL" } {
      $layer setResistance $ohms
      incr restored
      lappend values "$layer_name $ohms"
    }
  }
}
close $tech_lef
if { $restored < 14 } {
  puts "mbist drop: FAIL only $restored layer resistances found in the technology LEF"
  exit 1
}
puts "mbist drop: layer resistances [join $values {, }]"

# DROP

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach net_name {VDD VSS} {
  set voltages [file join $work ${label}_$net_name.csv]
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst node against the supply, from the solver's node voltages
  set stream [open $voltages r]
  gets $stream
  set worst 0.0
  set place ""
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if { ![string is double -strict $voltage] } {
      continue
    }
    set drop [expr { $net_name eq "VDD" ? $supply - $voltage : $voltage }]
    if { $drop > $worst } {
      set worst $drop
      set place [format "%s at %.0f, %.0f um" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  if { $place eq "" } {
    puts "mbist drop: FAIL no node voltages for $net_name in $voltages"
    exit 1
  }
  set percent [expr { 100.0 * $worst / $supply }]
  set verdict [expr { $percent <= $limit_percent ? "pass" : "FAIL" }]
  if { $reference } {
    set verdict [expr { $percent <= $limit_percent ? "within" : "over" }]
  } elseif { $verdict ne "pass" } {
    set failed 1
  }
  puts [format "mbist drop: %s: %s %.2f mV, %.2f%% against %.0f%% from %d pads, %s; worst %s" \
    $label $net_name [expr { 1e3 * $worst }] $percent $limit_percent [dict get $sources $net_name] $verdict $place]
}

if { $failed } {
  puts "mbist drop: FAIL $label"
  exit 1
}
if { $reference } {
  puts "mbist drop: $label reported for reference"
  exit 0
}
puts "mbist drop: PASS $label"
exit 0
