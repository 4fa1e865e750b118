name,figure,value
cdec,bench_block_latency_cycles,761
cdec,bench_cycles,116441
cdec,bench_timeslot_latency_cycles,2032
cdec,cell_area_um2,484605
cdec,core_area_um2,6.63318e+06
cdec,die_area_um2,6.7488e+06
cdec,excepted_endpoints,10100
cdec,exceptions,11
cdec,hold_slack_ns,0.051305
cdec,max_delays_ns,12
cdec,period_ns,12.82
cdec,power_mw,142.818
cdec,setup_slack_ns,-0.187883
cdec,synth_cells,50041
cdec,timed_endpoints,30687
cdec,wire_length_um,3.55974e+06
