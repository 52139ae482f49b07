source [file join [file dirname [info script]] clock_report.tcl]

# REPAIR ON THE GLOBAL ROUTE
# Run 9 repaired timing once, after the tree, on placement parasitics. Its
# routed sign-off had 699 slew and 142 capacitance misses, the core reset's
# buffer chain 4.5 ns short of recovery, and list memory inputs 0.39 ns
# short of hold. Here slew, capacitance, setup and hold are repaired on the
# global route's parasitics, ahead of the antenna diodes: a repair_design
# after the diodes stopped on EST-0104 in run 9. Hold is repaired without
# the tree's margin and with a cap on new buffers, since the stock repair
# with the 0.1 ns margin took 40 minutes here.
proc grt_reroute { report } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS_DIR) $report]
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"

repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
grt_reroute congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Run 12's routed setup came out up to 0.23 ns worse than this estimate on
# the crossbar's rotation paths, and hold 0.05 ns worse on a list memory's
# write data, so both repairs keep those margins.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 3 -match_cell_footprint -verbose
grt_reroute congestion_post_repair_timing.rpt

# Timing repair sizes cells down and adds hold buffers after the electrical
# repair above: run 13 left this stage with 25 slew and 25 capacitance
# misses, and its routed sign-off had u_list0/men_q's D at 3.11 ns against
# 2.51 ns, behind an o21ai_1 320 um away. The electrical repair runs again.
estimate_parasitics -global_routing
puts "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
grt_reroute congestion_post_repair_design2.rpt

# ANTENNAS
repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]

# New cells join the supplies only by the grid's connection rules.
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
clock_report::write 5_1_grt
