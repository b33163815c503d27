name,figure,value
xtc_part,bench_cycles_per_tone,64
xtc_part,bench_latency_cycles,315
xtc_part,bench_window_from_ns,409701
xtc_part,bench_window_to_ns,606443
xtc_part,cell_area_um2,747600
xtc_part,core_area_um2,1.96303e+06
xtc_part,die_area_um2,1.99884e+06
xtc_part,excepted_endpoints,624
xtc_part,exceptions,8
xtc_part,hold_slack_ns,0.050614
xtc_part,max_delays_ns,28.4918
xtc_part,period_ns,8.4918
xtc_part,power_mw,55.0673
xtc_part,setup_slack_ns,0.075971
xtc_part,synth_cells,45850
xtc_part,timed_endpoints,42474
xtc_part,wire_length_um,2.80867e+06
xtc_part-shift,bench_cycles_per_tone,64
xtc_part-shift,bench_latency_cycles,315
xtc_part-shift,bench_window_from_ns,409701
xtc_part-shift,bench_window_to_ns,606443
xtc_part-shift,cell_area_um2,747600
xtc_part-shift,core_area_um2,1.96303e+06
xtc_part-shift,die_area_um2,1.99884e+06
xtc_part-shift,excepted_endpoints,624
xtc_part-shift,exceptions,8
xtc_part-shift,hold_slack_ns,0.050614
xtc_part-shift,max_delays_ns,28.4918
xtc_part-shift,period_ns,8.4918
xtc_part-shift,power_mw,43.542
xtc_part-shift,setup_slack_ns,0.075971
xtc_part-shift,synth_cells,45850
xtc_part-shift,timed_endpoints,42474
xtc_part-shift,wire_length_um,2.80867e+06
xtc_top,bench_cycles_per_tone,64
xtc_top,bench_latency_cycles,315
xtc_top,bench_window_from_ns,409701
xtc_top,bench_window_to_ns,606443
xtc_top,cell_area_um2,729169
xtc_top,core_area_um2,2.24975e+07
xtc_top,die_area_um2,2.27011e+07
xtc_top,excepted_endpoints,2818
xtc_top,exceptions,18
xtc_top,hold_slack_ns,0.073802
xtc_top,max_delays_ns,28.4918
xtc_top,multicycles,3
xtc_top,period_ns,8.4918
xtc_top,power_mw,271.104
xtc_top,setup_slack_ns,0.321974
xtc_top,synth_cells,22144
xtc_top,timed_endpoints,55443
xtc_top,wire_length_um,4.69755e+06
xtc_top-shift,bench_cycles_per_tone,64
xtc_top-shift,bench_latency_cycles,315
xtc_top-shift,bench_window_from_ns,409701
xtc_top-shift,bench_window_to_ns,606443
xtc_top-shift,cell_area_um2,729169
xtc_top-shift,core_area_um2,2.24975e+07
xtc_top-shift,die_area_um2,2.27011e+07
xtc_top-shift,excepted_endpoints,2818
xtc_top-shift,exceptions,18
xtc_top-shift,hold_slack_ns,0.073802
xtc_top-shift,max_delays_ns,28.4918
xtc_top-shift,multicycles,3
xtc_top-shift,period_ns,8.4918
xtc_top-shift,power_mw,224.124
xtc_top-shift,setup_slack_ns,0.321974
xtc_top-shift,synth_cells,22144
xtc_top-shift,timed_endpoints,55443
xtc_top-shift,wire_length_um,4.69755e+06
