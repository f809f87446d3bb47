name,figure,value
rroi,bench_bin_latency_cycles,9
rroi,bench_cycles,31370
rroi,bench_reach_cycles,37539
rroi,bench_reach_samples_per_cycle,0.501
rroi,bench_samples_per_cycle,1.637
rroi,cell_area_um2,10439.7
rroi,core_area_um2,43300.4
rroi,die_area_um2,44217.1
rroi,excepted_endpoints,252
rroi,exceptions,7
rroi,hold_slack_ns,0.008555
rroi,max_delays_ns,1
rroi,period_ns,1.0666
rroi,power_mw,63.4527
rroi,setup_slack_ns,0.032065
rroi,synth_cells,52005
rroi,timed_endpoints,59348
rroi,wire_length_um,490827
rroi-1067,bench_bin_latency_cycles,9
rroi-1067,bench_cycles,31370
rroi-1067,bench_reach_cycles,37539
rroi-1067,bench_reach_samples_per_cycle,0.501
rroi-1067,bench_samples_per_cycle,1.637
rroi-1067,cell_area_um2,10519.4
rroi-1067,core_area_um2,43300.4
rroi-1067,die_area_um2,44217.1
rroi-1067,excepted_endpoints,252
rroi-1067,exceptions,7
rroi-1067,hold_slack_ns,0.006837
rroi-1067,max_delays_ns,0.9375
rroi-1067,period_ns,0.9375
rroi-1067,power_mw,72.1692
rroi-1067,samples_per_ns,1.74613
rroi-1067,setup_slack_ns,0.044059
rroi-1067,synth_cells,52278
rroi-1067,timed_endpoints,59348
rroi-1067,wire_length_um,485397
rroi-eco,bench_bin_latency_cycles,9
rroi-eco,bench_cycles,31370
rroi-eco,bench_reach_cycles,37539
rroi-eco,bench_reach_samples_per_cycle,0.501
rroi-eco,bench_samples_per_cycle,1.637
rroi-eco,cell_area_um2,10442.3
rroi-eco,core_area_um2,43300.4
rroi-eco,die_area_um2,44217.1
rroi-eco,excepted_endpoints,252
rroi-eco,exceptions,7
rroi-eco,hold_slack_ns,0.008555
rroi-eco,max_delays_ns,1
rroi-eco,period_ns,1.0666
rroi-eco,power_mw,63.4531
rroi-eco,setup_slack_ns,0.028354
rroi-eco,synth_cells,51603
rroi-eco,timed_endpoints,59348
rroi-eco,wire_length_um,491362
rroi-lp,bench_bin_latency_cycles,9
rroi-lp,bench_cycles,31370
rroi-lp,bench_reach_cycles,37539
rroi-lp,bench_reach_samples_per_cycle,0.501
rroi-lp,bench_samples_per_cycle,1.637
rroi-lp,cell_area_um2,10363.8
rroi-lp,core_area_um2,43300.4
rroi-lp,die_area_um2,44217.1
rroi-lp,excepted_endpoints,252
rroi-lp,exceptions,7
rroi-lp,hold_slack_ns,0.000895
rroi-lp,max_delays_ns,1
rroi-lp,period_ns,1.0666
rroi-lp,power_mw,57.0942
rroi-lp,setup_slack_ns,0.053226
rroi-lp,synth_cells,51434
rroi-lp,timed_endpoints,59364
rroi-lp,wire_length_um,481886
rroi-metal,bench_bin_latency_cycles,9
rroi-metal,bench_cycles,31370
rroi-metal,bench_reach_cycles,37539
rroi-metal,bench_reach_samples_per_cycle,0.501
rroi-metal,bench_samples_per_cycle,1.637
rroi-metal,cell_area_um2,10554.9
rroi-metal,core_area_um2,43300.4
rroi-metal,die_area_um2,44217.1
rroi-metal,excepted_endpoints,256
rroi-metal,exceptions,7
rroi-metal,hold_slack_ns,0.008165
rroi-metal,max_delays_ns,1
rroi-metal,period_ns,1.0666
rroi-metal,power_mw,57.1361
rroi-metal,setup_slack_ns,0.074207
rroi-metal,synth_cells,51385
rroi-metal,timed_endpoints,59620
rroi-metal,wire_length_um,489539
rroi-port,bench_bin_latency_cycles,9
rroi-port,bench_cycles,31370
rroi-port,bench_reach_cycles,37539
rroi-port,bench_reach_samples_per_cycle,0.501
rroi-port,bench_samples_per_cycle,1.637
rroi-port,cell_area_um2,10554.9
rroi-port,core_area_um2,43300.4
rroi-port,die_area_um2,44217.1
rroi-port,excepted_endpoints,256
rroi-port,exceptions,7
rroi-port,hold_slack_ns,0.008116
rroi-port,max_delays_ns,1
rroi-port,period_ns,1.0666
rroi-port,power_mw,57.1372
rroi-port,setup_slack_ns,0.074207
rroi-port,synth_cells,51339
rroi-port,timed_endpoints,59620
rroi-port,wire_length_um,489906
rroi-port1067,bench_bin_latency_cycles,9
rroi-port1067,bench_cycles,31370
rroi-port1067,bench_reach_cycles,37539
rroi-port1067,bench_reach_samples_per_cycle,0.501
rroi-port1067,bench_samples_per_cycle,1.637
rroi-port1067,cell_area_um2,10510.1
rroi-port1067,core_area_um2,43300.4
rroi-port1067,die_area_um2,44217.1
rroi-port1067,excepted_endpoints,252
rroi-port1067,exceptions,7
rroi-port1067,hold_slack_ns,0.008343
rroi-port1067,max_delays_ns,0.9375
rroi-port1067,period_ns,0.9375
rroi-port1067,power_mw,72.1609
rroi-port1067,samples_per_ns,1.74613
rroi-port1067,setup_slack_ns,0.051415
rroi-port1067,synth_cells,51974
rroi-port1067,timed_endpoints,59348
rroi-port1067,wire_length_um,494848
rroi-spare,bench_bin_latency_cycles,9
rroi-spare,bench_cycles,31370
rroi-spare,bench_reach_cycles,37539
rroi-spare,bench_reach_samples_per_cycle,0.501
rroi-spare,bench_samples_per_cycle,1.637
rroi-spare,cell_area_um2,10554.9
rroi-spare,core_area_um2,43300.4
rroi-spare,die_area_um2,44217.1
rroi-spare,excepted_endpoints,252
rroi-spare,exceptions,7
rroi-spare,hold_slack_ns,0.007884
rroi-spare,max_delays_ns,1
rroi-spare,period_ns,1.0666
rroi-spare,power_mw,57.136
rroi-spare,setup_slack_ns,0.074207
rroi-spare,synth_cells,51691
rroi-spare,timed_endpoints,59612
rroi-spare,wire_length_um,489358
