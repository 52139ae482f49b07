# PORTS ON THE PAD CELLS' PINS
#
# place_bondpad gives each port its one pin on the bond pad, on TopMetal2.
# Signals stay on Metal1 to Metal5 (doc/plan.rst, Pinout), so the pin moves
# to the Metal5 shape of the pad cell's own pad pin, which the bond pad
# covers; the bond pad stays in place, on the same net.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  # supply ports stay on the bond pads: the grid may use the top metals
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set on_top 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] eq "TopMetal2" } {
        set on_top 1
      }
    }
  }
  if { !$on_top } {
    continue
  }
  set pad_pin ""
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
         && [[$iterm getMTerm] getName] eq "pad" } {
      set pad_pin $iterm
    }
  }
  if { $pad_pin eq "" } {
    error "port [$bterm getName] has no pad cell on its net [$net getName]"
  }
  set rect [$pad_pin getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "Ports moved from the bond pads to the pad cells' Metal5 pins: $moved"
if { $moved == 0 } {
  error "no port pin was found on a bond pad"
}
