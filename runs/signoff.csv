name,figure,value
tsa,bench_loop_latency_cycles,10
tsa,bench_peak_end_ns,25427
tsa,bench_peak_start_ns,2881
tsa,bench_pulses_per_kcycle,1000
tsa,bench_record_latency_cycles,15
tsa,cell_area_um2,1.01813e+06
tsa,core_area_um2,3.7364e+06
tsa,die_area_um2,3.79798e+06
tsa,excepted_endpoints,12542
tsa,exceptions,14
tsa,hold_slack_ns,-0.070215
tsa,max_delays_ns,27.518
tsa,period_ns,7.518
tsa,power_mw,90.9424
tsa,setup_slack_ns,-2.95853
tsa,synth_cells,51200
tsa,timed_endpoints,60355
tsa,wire_length_um,4.27341e+06
