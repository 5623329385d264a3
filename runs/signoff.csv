name,figure,value
tsa,bench_loop_latency_cycles,10
tsa,bench_peak_end_ns,25427
tsa,bench_peak_start_ns,2881
tsa,bench_pulses_per_kcycle,1000
tsa,bench_record_latency_cycles,15
tsa,cell_area_um2,1.07727e+06
tsa,core_area_um2,3.7469e+06
tsa,die_area_um2,3.80855e+06
tsa,die_aspect,1.78896
tsa,excepted_endpoints,12652
tsa,exceptions,13
tsa,hold_slack_ns,0.086945
tsa,max_delays_ns,27.518
tsa,period_ns,7.518
tsa,power_mw,91.0976
tsa,setup_slack_ns,0.070221
tsa,synth_cells,51542
tsa,timed_endpoints,66924
tsa,wire_length_um,4.14944e+06
