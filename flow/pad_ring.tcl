# PAD SUPPLIES

add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# PINOUT

proc bus_bits { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West and east from south to north, north and south from west to east.
set pinout [dict create]
dict set pinout IO_WEST [list IOVSS VSS \
  {*}[bus_bits vin_rgb 0 8] vin_clk {*}[bus_bits vin_rgb 9 17] \
  vin_de vin_hsync vin_vsync VDD IOVDD]
dict set pinout IO_EAST [list IOVSS IOVDD VSS \
  {*}[bus_bits vout_rgb 0 8] vout_clk {*}[bus_bits vout_rgb 9 17] \
  vout_de vout_hsync vout_vsync VDD IOVDD IOVSS]
dict set pinout IO_NORTH [list VSS core_clk rst_n spi_sck spi_cs_n spi_mosi \
  spi_miso irq tck tms tdi tdo trst_n VDD]
dict set pinout IO_SOUTH [list VDD VSS IOVDD IOVSS VDD VSS]

# PAD INSTANCES

# A signal pad is the pad cell on the port's net. Supply pads have no port
# and are taken by master, those named after the edge first, in name order.
set block [ord::get_db_block]
set supply_masters [dict create \
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss \
  IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]

set supply_pads [dict create]
dict for {supply master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $supply [lsort -dictionary $names]
}

proc signal_pad { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 801 "Pinout port $port is not a port of the top."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      return [list [$inst getName] [$iterm getMTerm]]
    }
  }
  utl::error FLW 802 "Port $port reaches no pad cell."
}

set pad_rows [dict create]
set pad_insts {}
dict for {row names} $pinout {
  set insts {}
  foreach name $names {
    if { [dict exists $supply_masters $name] } {
      set free [dict get $supply_pads $name]
      if { $free == {} } {
        utl::error FLW 803 "Pinout asks for more $name pads than the netlist has."
      }
      set edge [string tolower [string range $row 3 end]]
      set index [lsearch -glob $free "*_${edge}*"]
      if { $index < 0 } {
        set index 0
      }
      lappend insts [lindex $free $index]
      dict set supply_pads $name [lreplace $free $index $index]
    } else {
      lappend insts [lindex [signal_pad $block $name] 0]
    }
  }
  dict set pad_rows $row $insts
  lappend pad_insts {*}$insts
}

dict for {supply left} $supply_pads {
  if { $left != {} } {
    utl::error FLW 804 "Supply pads left out of the pinout: $left"
  }
}

# IO ROWS

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $io_offset

# PADS, CORNERS AND FILLERS

# The video pads stand side by side at the height of the centre band, so
# that the video path runs straight across it from west to east. North and
# south pads are spread along their edges. The kit's IOVdd pad may not abut
# another pad: the pad spacing ECO (flow/pad_spacing.py) parts it from its
# neighbours on the routed database.
source [file join [file dirname $::env(DESIGN_CONFIG)] floorplan.tcl]
set centre_mid [expr { $::floorplan(core_y) \
  + ($::floorplan(centre_y) + $::floorplan(north_inner_y)) / 2.0 }]

dict for {row insts} $pad_rows {
  if { $row ni {IO_WEST IO_EAST} } {
    place_pads -row $row {*}$insts
    continue
  }
  set pitch $::floorplan(pad_width)
  set offset [expr { round($centre_mid - [llength $insts] * $pitch / 2.0) }]
  foreach inst $insts {
    place_pad -row $row -location $offset $inst
    set offset [expr { $offset + $pitch }]
  }
}

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# BOND PADS

# Each bond pad becomes its port's one pin. A terminal on the pad cell's own
# pin as well would give the port a second pin, which the router refuses.
set bond_y [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_insts -offset [list 5.0 $bond_y]

remove_io_rows
