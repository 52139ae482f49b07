# CHIP LIBERTY AND ABSTRACT FOR ONE CORNER

# One corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow corner's delays. The routed chip is timed
# with sign-off's own extraction of that corner and the functional mode's
# constraints as the SDC hand-off resolved them (crombec_top_func.sdc), its
# clocks propagated.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# write_timing_model counts an input's driving cell into every arc from that
# input, so the model is written from a copy of the SDC without the
# set_driving_cell lines; the mode SDCs of the hand-off keep them.
set sdc_file $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_func.sdc
set sdc_in [open $sdc_file r]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set sdc_copy $::env(HANDOFF_DIR)/handoff_lib_$corner.sdc
set sdc_out [open $sdc_copy w]
set dropped 0
set cases 0
foreach line $sdc_lines {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  if { [string match "set_case_analysis 0 *u_test_mode_buf/X*" $line]
       || [string match "set_case_analysis 0 *u_mbist_mode_buf/X*" $line] } {
    incr cases
  }
  puts $sdc_out $line
}
close $sdc_out
if { $dropped == 0 || $cases != 2 } {
  puts "handoff: $sdc_file has $dropped set_driving_cell lines and $cases of the two mode case analyses; the functional SDC is not the one expected"
  exit 1
}
puts "handoff: $dropped set_driving_cell lines left out of the model's SDC ($sdc_file)"
read_sdc $sdc_copy
file delete $sdc_copy
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
}
