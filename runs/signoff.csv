name,figure,value
esc_chip,bench_cycles_per_sample,5
esc_chip,bench_window_cycles,6400
esc_chip,bench_window_drain_cycles,5787
esc_chip,bench_window_latency_cycles,15
esc_chip,cell_area_um2,1.89993e+06
esc_chip,core_area_um2,3.83651e+06
esc_chip,die_area_um2,6.9696e+06
esc_chip,excepted_endpoints,28
esc_chip,exceptions,8
esc_chip,hold_slack_ns,0.048237
esc_chip,max_delays_ns,13.3334
esc_chip,multicycles,5
esc_chip,period_ns,6.6667
esc_chip,power_mw,113.261
esc_chip,setup_slack_ns,0.571406
esc_chip,synth_cells,53448
esc_chip,timed_endpoints,124613
esc_chip,window_drain_fraction,0.904219
esc_chip,wire_length_um,4.90223e+06
esc_chip_160,bench_cycles_per_sample,5
esc_chip_160,bench_window_cycles,6400
esc_chip_160,bench_window_drain_cycles,5787
esc_chip_160,bench_window_latency_cycles,15
esc_chip_160,cell_area_um2,1.8999e+06
esc_chip_160,core_area_um2,3.83651e+06
esc_chip_160,die_area_um2,6.9696e+06
esc_chip_160,excepted_endpoints,28
esc_chip_160,exceptions,8
esc_chip_160,hold_slack_ns,0.074122
esc_chip_160,max_delays_ns,12.5
esc_chip_160,multicycles,5
esc_chip_160,period_ns,6.25
esc_chip_160,power_mw,120.78
esc_chip_160,setup_slack_ns,0.293207
esc_chip_160,synth_cells,53450
esc_chip_160,timed_endpoints,124631
esc_chip_160,window_drain_fraction,0.904219
esc_chip_160,wire_length_um,4.90918e+06
esc_chip_175,bench_cycles_per_sample,5
esc_chip_175,bench_window_cycles,6400
esc_chip_175,bench_window_drain_cycles,5787
esc_chip_175,bench_window_latency_cycles,15
esc_chip_175,cell_area_um2,2.01861e+06
esc_chip_175,core_area_um2,3.83651e+06
esc_chip_175,core_power_mw,32.3775
esc_chip_175,die_area_um2,6.9696e+06
esc_chip_175,excepted_endpoints,796
esc_chip_175,exceptions,10
esc_chip_175,hold_slack_ns,0.085585
esc_chip_175,max_delays_ns,11.428
esc_chip_175,multicycles,6
esc_chip_175,period_ns,5.714
esc_chip_175,power_mw,110.793
esc_chip_175,setup_slack_ns,0.422621
esc_chip_175,synth_cells,55360
esc_chip_175,timed_endpoints,125043
esc_chip_175,window_drain_fraction,0.904219
esc_chip_175,wire_length_um,5.92727e+06
esc_chip_eco,bench_cycles_per_sample,5
esc_chip_eco,bench_window_cycles,6400
esc_chip_eco,bench_window_drain_cycles,5787
esc_chip_eco,bench_window_latency_cycles,15
esc_chip_eco,cell_area_um2,1.90078e+06
esc_chip_eco,core_area_um2,3.83651e+06
esc_chip_eco,die_area_um2,6.9696e+06
esc_chip_eco,excepted_endpoints,28
esc_chip_eco,exceptions,8
esc_chip_eco,hold_slack_ns,0.04689
esc_chip_eco,max_delays_ns,13.3334
esc_chip_eco,multicycles,5
esc_chip_eco,period_ns,6.6667
esc_chip_eco,power_mw,113.316
esc_chip_eco,setup_slack_ns,0.470515
esc_chip_eco,synth_cells,53443
esc_chip_eco,timed_endpoints,124631
esc_chip_eco,window_drain_fraction,0.904219
esc_chip_eco,wire_length_um,4.91676e+06
esc_chip_lowpower,bench_cycles_per_sample,5
esc_chip_lowpower,bench_window_cycles,6400
esc_chip_lowpower,bench_window_drain_cycles,5787
esc_chip_lowpower,bench_window_latency_cycles,15
esc_chip_lowpower,cell_area_um2,1.96404e+06
esc_chip_lowpower,core_area_um2,3.83651e+06
esc_chip_lowpower,core_power_mw,29.662
esc_chip_lowpower,die_area_um2,6.9696e+06
esc_chip_lowpower,excepted_endpoints,28
esc_chip_lowpower,exceptions,8
esc_chip_lowpower,hold_slack_ns,0.06311
esc_chip_lowpower,max_delays_ns,12.5
esc_chip_lowpower,multicycles,5
esc_chip_lowpower,period_ns,6.25
esc_chip_lowpower,power_mw,101.347
esc_chip_lowpower,setup_slack_ns,0.321904
esc_chip_lowpower,synth_cells,54475
esc_chip_lowpower,timed_endpoints,124877
esc_chip_lowpower,window_drain_fraction,0.904219
esc_chip_lowpower,wire_length_um,4.99383e+06
esc_chip_metal,bench_cycles_per_sample,5
esc_chip_metal,bench_window_cycles,6400
esc_chip_metal,bench_window_drain_cycles,5787
esc_chip_metal,bench_window_latency_cycles,15
esc_chip_metal,cell_area_um2,1.92946e+06
esc_chip_metal,core_area_um2,3.83651e+06
esc_chip_metal,die_area_um2,6.9696e+06
esc_chip_metal,excepted_endpoints,28
esc_chip_metal,exceptions,8
esc_chip_metal,hold_slack_ns,0.070295
esc_chip_metal,max_delays_ns,12.5
esc_chip_metal,multicycles,5
esc_chip_metal,period_ns,6.25
esc_chip_metal,power_mw,121.366
esc_chip_metal,setup_slack_ns,0.131064
esc_chip_metal,synth_cells,53440
esc_chip_metal,timed_endpoints,124773
esc_chip_metal,window_drain_fraction,0.904219
esc_chip_metal,wire_length_um,4.9438e+06
esc_chip_spare,bench_cycles_per_sample,5
esc_chip_spare,bench_window_cycles,6400
esc_chip_spare,bench_window_drain_cycles,5787
esc_chip_spare,bench_window_latency_cycles,15
esc_chip_spare,cell_area_um2,1.92946e+06
esc_chip_spare,core_area_um2,3.83651e+06
esc_chip_spare,die_area_um2,6.9696e+06
esc_chip_spare,excepted_endpoints,28
esc_chip_spare,exceptions,8
esc_chip_spare,hold_slack_ns,0.070295
esc_chip_spare,max_delays_ns,12.5
esc_chip_spare,multicycles,5
esc_chip_spare,period_ns,6.25
esc_chip_spare,power_mw,121.349
esc_chip_spare,setup_slack_ns,0.323456
esc_chip_spare,synth_cells,53450
esc_chip_spare,timed_endpoints,124769
esc_chip_spare,window_drain_fraction,0.904219
esc_chip_spare,wire_length_um,4.93172e+06
