# MODE CONSTRAINTS AS PLAIN SDC

# The mode files compute port budgets from the built tree's mean clock
# arrivals, so they are read on the routed chip and written out resolved.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
