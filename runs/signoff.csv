name,figure,value
crombec,bench_cycles_per_pixel,2
crombec,cell_area_um2,1.29945e+06
crombec,core_area_um2,4.21476e+06
crombec,die_area_um2,7.83207e+06
crombec,excepted_endpoints,4337
crombec,exceptions,22
crombec,hold_slack_ns,0.042129
crombec,max_delays_ns,26.0418
crombec,multicycles,3
crombec,period_ns,8.6806
crombec,power_mw,109.892
crombec,setup_slack_ns,-0.099298
crombec,synth_cells,58610
crombec,timed_endpoints,142513
crombec,wire_length_um,4.25315e+06
