# SPI PIN TIMING AT THE SLOW CORNER

# The routed chip in functional mode, with sign-off's extraction of the slow
# corner. SCK and CS_N enter two-flop synchronisers and spi_miso changes or
# is released on the third core edge after the edge reaches the first stage,
# so the time at the pins is the input path to the first stage, its setup,
# three core cycles, the clock skew from the first stage to the launching
# register, and the launching register's clock-to-pad path. The SDC bounds
# both ports with set_max_delay -ignore_clock_latency, so each path report
# starts at the clock pin and the skew is taken from the clock arrivals.
foreach lib $::env(SPI_LIBS) {
  read_liberty $lib
}
read_db $::env(SPI_ODB)
if { [info exists ::env(SPI_SPEF)] } {
  read_spef $::env(SPI_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SPI_SDC)

set period 8.6806

proc only_cell { pattern } {
  set cells [get_cells $pattern]
  if { [llength $cells] != 1 } {
    puts "spi timing: FAIL, [llength $cells] cells match $pattern"
    exit 1
  }
  return [get_full_name $cells]
}

proc pin_of { cell name } {
  set pin [get_pins $cell/$name]
  if { [llength $pin] != 1 } {
    puts "spi timing: FAIL, no pin $cell/$name"
    exit 1
  }
  return $pin
}

# the worst path's report
proc path_report { label args } {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  puts $text
  if { ![regexp {(-?[0-9.]+)\s+data arrival time} $text] } {
    puts "spi timing: FAIL, no data arrival time for $label"
    exit 1
  }
  return $text
}

proc report_value { text pattern label } {
  if { ![regexp "(-?\[0-9.\]+)\\s+$pattern" $text -> value] } {
    puts "spi timing: FAIL, no $pattern for $label"
    exit 1
  }
  return $value
}

# the earliest or latest rising core_clk arrival at a clock pin
proc clock_arrival { pin bound } {
  sta::redirect_string_begin
  report_arrival $pin -digits 4
  set text [sta::redirect_string_end]
  puts $text
  set values {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*\((clk|core_clk)\s+\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> clock rmin rmax] } {
      lappend values [expr { $bound eq "min" ? $rmin : $rmax }]
    }
  }
  if { [llength $values] == 0 } {
    puts "spi timing: FAIL, no core_clk rise arrival at [get_full_name $pin]"
    exit 1
  }
  set values [lsort -real $values]
  return [expr { $bound eq "min" ? [lindex $values 0] : [lindex $values end] }]
}

foreach {name port first launch through} {
  sck_to_miso spi_sck u_core/u_spi/u_sck_sync/stage1* {u_core/u_spi/shift_out[31]*} c2p
  cs_n_to_release spi_cs_n u_core/u_spi/u_cs_n_sync/stage1* u_core/u_spi/selected* c2p_en
} {
  set first_cell [only_cell $first]
  set launch_cell [only_cell $launch]
  set text [path_report "$port input" -from [get_ports $port] -to [pin_of $first_cell D]]
  set input [report_value $text "data arrival time" "$port input"]
  if { ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup_column] } {
    puts "spi timing: FAIL, no library setup time for $port input"
    exit 1
  }
  set setup [expr { -1.0 * $setup_column }]
  set first_clock [clock_arrival [pin_of $first_cell CLK] min]
  set launch_clock [clock_arrival [pin_of $launch_cell CLK] max]
  set text [path_report "$name output" -from [pin_of $launch_cell CLK] \
    -through [get_pins u_pad_spi_miso/u_io/$through] -to [get_ports spi_miso]]
  set output [report_value $text "data arrival time" "$name output"]
  set total [expr { $input + $setup + 3 * $period + $launch_clock - $first_clock + $output }]
  puts [format "spi timing: %s input %.3f ns, setup %.3f ns, first stage clock %.3f ns, launch clock %.3f ns, launch to pin %.3f ns, total %.3f ns" \
    $name $input $setup $first_clock $launch_clock $output $total]
}
