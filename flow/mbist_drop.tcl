set results $::env(DROP_RESULTS)
set vcd $::env(DROP_VCD)
set label $::env(DROP_LABEL)
set work $::env(DROP_WORK)
set margin 1.25
file mkdir $work

# DESIGN

# typical corner, as the chip's other IR drop figures
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $results/6_final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  [$inst getMaster] getName
}]] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_spef $results/6_final.spef
read_sdc $::env(DROP_SDC)
set block [ord::get_db_block]

# ACTIVITY

# Icarus dumps the chip's nets, and read_vcd takes cell pins, so each net
# in the chip's scope is declared again for every pin on it under the same
# identifier. Ports keep their own variables.
set source [open $vcd r]
set pins_vcd [file join $work [file rootname [file tail $vcd]]_pins.vcd]
set target [open $pins_vcd w]
set nets 0
set missing 0
set scope {}
while { [gets $source line] >= 0 } {
  if { [string match {*$enddefinitions*} $line] } {
    puts $target $line
    break
  }
  if { [regexp {^\s*\$scope\s+\S+\s+(\S+)\s+\$end} $line -> name] } {
    lappend scope $name
  } elseif { [regexp {^\s*\$upscope} $line] } {
    set scope [lrange $scope 0 end-1]
  }
  if { [join $scope /] ne $::env(DROP_SCOPE) ||
       ![regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end} $line -> id name] } {
    puts $target $line
    continue
  }
  set name [string trimleft $name \\]
  if { [$block findBTerm $name] ne "NULL" } {
    puts $target $line
  }
  # the database escapes brackets, and slashes in the clock tree's net names
  set net "NULL"
  foreach form [list [string map {[ \\[ ] \\]} $name] $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
    if { $net eq "NULL" } {
      set net [$block findNet $form]
    }
  }
  if { $net eq "NULL" } {
    incr missing
    continue
  }
  incr nets
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    puts $target "\$var wire 1 $id $pin \$end"
  }
}
fcopy $source $target
close $source
close $target
puts "mbist drop: $label: $nets nets of the simulation on cell pins, $missing not in the database"

read_vcd -scope $::env(DROP_SCOPE) $pins_vcd
report_activity_annotation > [file join $work ${label}_annotation.txt]
set annotation [open [file join $work ${label}_annotation.txt] r]
set annotated 0
set unannotated 0
foreach line [split [read $annotation] \n] {
  regexp {^vcd\s+(\d+)} $line -> annotated
  regexp {^unannotated\s+(\d+)} $line -> unannotated
}
close $annotation
set share [expr { 100.0 * $annotated / max(1, $annotated + $unannotated) }]
puts [format "mbist drop: %s: %d pins annotated from the simulation, %.1f%%" $label $annotated $share]

# POWER

# The pads' drivers draw from IOVDD and IOVSS, so the pad cells are reported
# apart and left out of the core supply's solve.
set scene [sta::cmd_scene]
set core_power 0.0
set pad_power 0.0
set table [open [file join $work ${label}_instances.tsv] w]
foreach cell [get_cells *] {
  set cell_power [lindex [sta::instance_power $cell $scene] 3]
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isPad] } {
    set pad_power [expr { $pad_power + $cell_power }]
    continue
  }
  set core_power [expr { $core_power + $cell_power }]
  puts $table "[$inst getName]\t[expr { $margin * $cell_power }]"
}
close $table
puts [format "mbist drop: %s: core power %.1f mW, %.1f mW at %.2f times; pads %.1f mW" $label \
  [expr { 1e3 * $core_power }] [expr { 1e3 * $margin * $core_power }] $margin [expr { 1e3 * $pad_power }]]
report_power > [file join $work ${label}_power.txt]

if { $share < 90.0 } {
  puts "mbist drop: FAIL $label: the simulation annotates only [format %.1f $share]% of the pins"
  exit 1
}

# GRID

# The solver adds every cell's own Liberty power to the power set with
# set_inst_power, so with Liberty loaded the core would count 2.25 times and
# the pads once. The grid is solved in a second OpenROAD that reads none.
set grid_script [file join [file dirname [info script]] mbist_drop_grid.tcl]
if { [catch { exec openroad -no_init -threads 1 -exit $grid_script >@ stdout 2>@ stderr } message options] } {
  if { [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" } {
    puts "mbist drop: FAIL $label: $message"
  }
  exit 1
}
exit 0
