# MACRO CLOCK ARRIVAL AND SLACK ON A ROUTED DATABASE
#
# A diagnostic, not a flow stage: where each SRAM macro's clock pin arrives
# against the core_clk registers' mean, and what that leaves its input pins
# and its read data. It reads 6_final.odb of FLOW_VARIANT with one corner's
# Liberty and sign-off's extraction of that corner (MACRO_CORNER slow or
# fast, MACRO_SPEF) and one mode's SDC (MACRO_SDC), and writes
# REPORTS_DIR/macro_slack_MODE_CORNER.txt.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=run17_eco_ant NUM_CORES=1 \
#     MACRO_CORNER=slow MACRO_SDC=$PWD/flow/sdc/func.sdc \
#     MACRO_SPEF=$PWD/build/signoff/run17_eco_ant_macro_parasitics/parasitics/slow_1p08V_125C.spef \
#     RUN_LOG_NAME_STEM=macro_slack_func_slow run RUN_SCRIPT=$PWD/flow/trials/macro_slack.tcl

source [file join [file dirname [info script]] .. clock_report.tcl]

set corner slow
if { [info exists ::env(MACRO_CORNER)] } {
  set corner $::env(MACRO_CORNER)
}
if { $corner ni {slow fast} } {
  error "macro slack: MACRO_CORNER is slow or fast, not $corner"
}
foreach name {MACRO_SPEF MACRO_SDC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    error "macro slack: $name names no file"
  }
}
set mode [file rootname [file tail $::env(MACRO_SDC)]]

# DESIGN AND CONSTRAINTS

# One corner a session, since with two loaded the timer mixes their clock
# latencies (flow/sdc/flow.sdc). The mode's SDC is read alone, as sign-off
# reads it, and not over 6_1_fill.sdc: that file is the flow's SDC, whose
# exceptions and extra minimum input delays would stay beside the mode's.
# The mode's SDC sets the 5% derates (flow/sdc/common.tcl).
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(MACRO_SDC)
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner $corner $::env(MACRO_SPEF)

# REGISTER MEAN

set sinks [clock_report::sinks]
if { ![dict exists $sinks core_clk $corner] } {
  error "macro slack: no core_clk register pin at $corner"
}
set register_times [dict get $sinks core_clk $corner]
set register_mean [clock_report::mean $register_times]

# MACROS

set block [ord::get_db_block]
set macros {}
foreach unit {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 list0 list1} {
  lappend macros u_core/u_$unit/u_macro
}
set placed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend placed [$inst getName]
  }
}
if { [lsort $placed] ne [lsort $macros] } {
  error "macro slack: the database holds the macros {[lsort $placed]}, not {$macros}"
}

# slack, startpoint and endpoint of the worst path of one side through the
# given -to or -from pins
proc worst_path { side args } {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if { $worst eq "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  if { $worst eq "" } {
    return {}
  }
  set start [[[$worst path] start_path] pin]
  return [list [expr { [$worst slack] * 1e9 }] [get_full_name $start] [get_full_name [$worst pin]]]
}

set rows {}
foreach macro $macros {
  set clock_pin [get_pins -quiet $macro/A_CLK]
  set read_pins [get_pins -quiet $macro/A_DOUT*]
  set input_pins {}
  foreach pin [get_pins -quiet $macro/*] {
    if { [get_property $pin direction] eq "input" && ![string match *CLK [get_property $pin lib_pin_name]] } {
      lappend input_pins $pin
    }
  }
  if { $clock_pin eq "" || [llength $read_pins] == 0 || [llength $input_pins] == 0 } {
    error "macro slack: $macro lacks its clock, read data or input pins"
  }

  # The functional and the test port share one clock net (rtl/cdu_sram_*.v),
  # so A_CLK stands for both.
  set latencies [clock_report::latencies $clock_pin rise]
  if { ![dict exists $latencies core_clk $corner] } {
    error "macro slack: no core_clk arrival at $macro/A_CLK at $corner"
  }
  set latency [dict get $latencies core_clk $corner]

  set results [list $macro $latency [expr { $latency - $register_mean }]]
  foreach {title side direction pins} [list "input setup" max -to $input_pins "input hold" min -to $input_pins \
                                         "read data setup" max -from $read_pins] {
    set path [worst_path $side $direction $pins]
    if { [llength $path] == 0 } {
      error "macro slack: no $title path at $macro in $mode at $corner"
    }
    lappend results {*}$path
  }
  lappend rows $results
}

# REPORT

set file $::env(REPORTS_DIR)/macro_slack_${mode}_$corner.txt
set out [open $file w]
puts $out "flow/trials/macro_slack.tcl on $::env(RESULTS_DIR)/6_final.odb with $::env(MACRO_SPEF), mode $mode ($::env(MACRO_SDC)), corner $corner"
puts $out [format "core_clk registers on the rising edge: %d pins, mean latency %.3f ns" [llength $register_times] $register_mean]
puts $out "\nA_CLK latency and its offset from that mean, and the worst slack at the macro"
puts $out "(setup and hold at the input pins, setup of the paths from A_DOUT), in ns"
puts $out [format "%-24s %7s %7s %11s %11s %11s" macro latency offset "input setup" "input hold" "read data"]
foreach row $rows {
  lassign $row macro latency offset setup - - hold - - read
  puts $out [format "%-24s %7.3f %+7.3f %+11.3f %+11.3f %+11.3f" $macro $latency $offset $setup $hold $read]
}
puts $out "\nworst paths: startpoint, endpoint"
foreach row $rows {
  lassign $row macro - - setup setup_from setup_to hold hold_from hold_to read read_from read_to
  puts $out "$macro"
  puts $out [format "  input setup     %+8.3f  %s -> %s" $setup $setup_from $setup_to]
  puts $out [format "  input hold      %+8.3f  %s -> %s" $hold $hold_from $hold_to]
  puts $out [format "  read data setup %+8.3f  %s -> %s" $read $read_from $read_to]
}
close $out
puts "macro slack: $file"
