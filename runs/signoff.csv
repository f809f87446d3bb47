name,figure,value
rroi,bench_bin_latency_cycles,9
rroi,bench_cycles,37703
rroi,bench_samples_per_cycle,0.499
rroi,cell_area_um2,10754
rroi,core_area_um2,43300.4
rroi,die_area_um2,44217.1
rroi,excepted_endpoints,252
rroi,exceptions,7
rroi,hold_slack_ns,0.00635
rroi,max_delays_ns,1
rroi,period_ns,1.0666
rroi,power_mw,55.8902
rroi,setup_slack_ns,0.045287
rroi,synth_cells,50520
rroi,timed_endpoints,58778
rroi,wire_length_um,470093
