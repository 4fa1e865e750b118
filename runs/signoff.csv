name,figure,value
cdec,bench_block_latency_cycles,761
cdec,bench_cycles,116441
cdec,bench_timeslot_latency_cycles,2032
cdec,cell_area_um2,462710
cdec,core_area_um2,6.63318e+06
cdec,die_area_um2,6.7488e+06
cdec,excepted_endpoints,2000
cdec,exceptions,10
cdec,hold_slack_ns,-2.71885
cdec,max_delays_ns,12
cdec,period_ns,12.82
cdec,power_mw,141.706
cdec,setup_slack_ns,-7.95128
cdec,synth_cells,50214
cdec,timed_endpoints,30602
cdec,wire_length_um,3.28933e+06
