name,figure,value
tsa,bench_loop_latency_cycles,10
tsa,bench_peak_end_ns,25427
tsa,bench_peak_start_ns,2881
tsa,bench_pulses_per_kcycle,1000
tsa,bench_record_latency_cycles,15
tsa,cell_area_um2,1.03486e+06
tsa,core_area_um2,3.74193e+06
tsa,die_area_um2,3.80357e+06
tsa,die_aspect,1.79592
tsa,excepted_endpoints,12612
tsa,exceptions,13
tsa,hold_slack_ns,0.077845
tsa,max_delays_ns,27.518
tsa,period_ns,7.518
tsa,power_mw,87.5989
tsa,setup_slack_ns,0.031718
tsa,synth_cells,51353
tsa,timed_endpoints,66908
tsa,wire_length_um,4.07612e+06
