# CLOCK SINK LATENCIES ON A ROUTED DATABASE
#
# A diagnostic, not a flow stage: where the spread of core_clk's register
# arrivals comes from. It loads 6_final.odb (with 6_1_fill.sdc) of FLOW_VARIANT with one
# corner's extraction from sign-off (SINKS_SPEF; slow unless SINKS_CORNER
# names another), and writes REPORTS_DIR/clock_sinks_CORNER.txt: the
# arrivals in 0.05 ns bins, the latest and earliest register clock pins with
# their leaf buffer, its location and fanout, and the mean arrival per
# module under u_core.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=run16_eco_ant NUM_CORES=1 \
#     SINKS_SPEF=$PWD/build/signoff/run16_eco_ant/parasitics/slow_1p08V_125C.spef \
#     run RUN_SCRIPT=$PWD/flow/trials/clock_sinks.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source [file join [file dirname [info script]] .. clock_report.tcl]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

set corner slow
if { [info exists ::env(SINKS_CORNER)] } {
  set corner $::env(SINKS_CORNER)
}
if { ![info exists ::env(SINKS_SPEF)] || ![file exists $::env(SINKS_SPEF)] } {
  error "clock sinks: SINKS_SPEF names no file"
}
read_spef -corner $corner $::env(SINKS_SPEF)
sta::worst_slack_cmd max

set rows {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match *lgcp* [get_property $cell ref_name]]
       || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    continue
  }
  set latencies [clock_report::register_latencies $pin]
  if { ![dict exists $latencies core_clk $corner] } {
    continue
  }
  set time [dict get $latencies core_clk $corner]
  set net [get_nets -of_objects $pin]
  set driver "?"
  set fanout 0
  set where "?"
  foreach other [get_pins -of_objects $net] {
    if { [get_property $other direction] eq "output" } {
      set driver_cell [get_cells -of_objects $other]
      set driver "[get_full_name $driver_cell] ([get_property $driver_cell ref_name])"
      set db_inst [sta::sta_to_db_inst $driver_cell]
      set box [$db_inst getBBox]
      set where [format "%.0f,%.0f" [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
    } else {
      incr fanout
    }
  }
  lappend rows [list $time [get_full_name $pin] $driver $where $fanout]
}
if { [llength $rows] == 0 } {
  error "clock sinks: no core_clk register pin at $corner"
}
set rows [lsort -real -index 0 $rows]

set file $::env(REPORTS_DIR)/clock_sinks_$corner.txt
set out [open $file w]
puts $out "core_clk register clock pins at $corner ([llength $rows] pins), arrival in ns, sign-off extraction"
puts $out "\narrivals in 0.05 ns bins"
set bins [dict create]
foreach row $rows {
  dict incr bins [format "%.2f" [expr { floor([lindex $row 0] / 0.05) * 0.05 }]]
}
foreach bin [lsort -real [dict keys $bins]] {
  puts $out [format "%6s %6d" $bin [dict get $bins $bin]]
}
foreach {title list} [list "latest 40" [lrange [lreverse $rows] 0 39] "earliest 20" [lrange $rows 0 19]] {
  puts $out "\n$title: arrival, pin, leaf driver, its location (um), its fanout"
  foreach row $list {
    puts $out [format "%7.3f  %s  %s  %s  %d" {*}$row]
  }
}
set modules [dict create]
foreach row $rows {
  set parts [split [lindex $row 1] /]
  set module [lindex $parts 0]
  if { $module eq "u_core" && [llength $parts] > 2 } {
    set module "u_core/[lindex $parts 1]"
  }
  dict lappend modules $module [lindex $row 0]
}
puts $out "\nper module: pins, min, mean, max"
foreach module [lsort [dict keys $modules]] {
  set times [dict get $modules $module]
  puts $out [format "%-40s %6d %7.3f %7.3f %7.3f" $module [llength $times] \
    [tcl::mathfunc::min {*}$times] [clock_report::mean $times] [tcl::mathfunc::max {*}$times]]
}
close $out
puts "clock sinks: $file"
