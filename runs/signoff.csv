name,figure,value
esc_chip,bench_cycles_per_sample,5
esc_chip,bench_window_drain_cycles,5210
esc_chip,bench_window_latency_cycles,14
esc_chip,cell_area_um2,1.72233e+06
esc_chip,core_area_um2,3.83651e+06
esc_chip,die_area_um2,6.9696e+06
esc_chip,excepted_endpoints,28
esc_chip,exceptions,8
esc_chip,hold_slack_ns,0.034724
esc_chip,max_delays_ns,13.3334
esc_chip,multicycles,5
esc_chip,period_ns,6.6667
esc_chip,power_mw,111.235
esc_chip,setup_slack_ns,0.65654
esc_chip,synth_cells,49412
esc_chip,timed_endpoints,114117
esc_chip,wire_length_um,4.41773e+06
