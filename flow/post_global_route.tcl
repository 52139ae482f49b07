source [file join [file dirname [info script]] clock_report.tcl]

# NO REPAIR AT THIS STAGE

# The flow's own repair here is off (SKIP_INCREMENTAL_REPAIR): its hold
# repair took 40 minutes and its reroute left an overflow, which stops the
# flow. A repair_design in this hook, after the antenna diodes, stopped on
# EST-0104 (inconsistent parasitics state) in run 9, so timing is repaired
# once after the tree, with a hold margin, and what is left after routing
# goes to the routed database's ECO.
estimate_parasitics -global_routing
clock_report::write 5_1_grt
