source [file join [file dirname [info script]] clock_report.tcl]

# REPAIR WITH GLOBAL-ROUTE PARASITICS

# The flow's own repair at this stage is off (SKIP_INCREMENTAL_REPAIR):
# its hold repair took 40 minutes and its reroute left an overflow, which
# stops the flow. Slew, capacitance and setup are repaired here instead,
# since nets that go round the macros are longer than placement expected;
# hold was repaired after the tree with a margin.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# New cells join the supplies only by the grid's connection rules.
global_connect

estimate_parasitics -global_routing
clock_report::write 5_1_grt
