name,figure,value
crombec,bench_cycles_per_pixel,2
crombec,cell_area_um2,1.29398e+06
crombec,core_area_um2,4.21476e+06
crombec,die_area_um2,7.83207e+06
crombec,excepted_endpoints,4353
crombec,exceptions,22
crombec,hold_slack_ns,0.044876
crombec,max_delays_ns,26.0418
crombec,multicycles,3
crombec,period_ns,8.6806
crombec,power_mw,110.482
crombec,setup_slack_ns,0.199521
crombec,synth_cells,58610
crombec,timed_endpoints,142521
crombec,wire_length_um,4.2264e+06
crombec_slot_eco,bench_cycles_per_pixel,2
crombec_slot_eco,cell_area_um2,1.29438e+06
crombec_slot_eco,core_area_um2,4.21476e+06
crombec_slot_eco,die_area_um2,7.83207e+06
crombec_slot_eco,excepted_endpoints,4353
crombec_slot_eco,exceptions,22
crombec_slot_eco,hold_slack_ns,0.044876
crombec_slot_eco,max_delays_ns,26.0418
crombec_slot_eco,multicycles,3
crombec_slot_eco,period_ns,8.6806
crombec_slot_eco,power_mw,110.542
crombec_slot_eco,setup_slack_ns,0.189034
crombec_slot_eco,synth_cells,58683
crombec_slot_eco,timed_endpoints,142521
crombec_slot_eco,wire_length_um,4.25345e+06
crombec_slot_order,bench_cycles_per_pixel,2
crombec_slot_order,cell_area_um2,1.29473e+06
crombec_slot_order,core_area_um2,4.21476e+06
crombec_slot_order,die_area_um2,7.83207e+06
crombec_slot_order,excepted_endpoints,4353
crombec_slot_order,exceptions,22
crombec_slot_order,hold_slack_ns,0.047744
crombec_slot_order,max_delays_ns,26.0418
crombec_slot_order,multicycles,3
crombec_slot_order,period_ns,8.6806
crombec_slot_order,power_mw,110.554
crombec_slot_order,setup_slack_ns,0.199361
crombec_slot_order,synth_cells,58775
crombec_slot_order,timed_endpoints,142521
crombec_slot_order,wire_length_um,4.26524e+06
