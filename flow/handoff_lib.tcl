# CHIP LIBERTY AND ABSTRACT FOR ONE CORNER

# One corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow corner's delays. The routed chip is timed
# with sign-off's own extraction of that corner and the flow SDC (as written
# with the filled database), its clocks propagated.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
}
