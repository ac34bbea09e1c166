name,figure,value
sru,bench_lookup_latency_cycles,6
sru,bench_lookups_per_cycle,3.276
sru,bench_lookups_per_cycle_syn5,3.242
sru,bench_reverse_ops_per_cycle,2.671
sru,bench_reverse_ops_per_cycle_syn5,2.147
sru,cell_area_um2,15477.1
sru,core_area_um2,115479
sru,die_area_um2,115479
sru,die_aspect_ratio,1.15324
sru,excepted_endpoints,300
sru,exceptions,18
sru,hold_slack_ns,0.005088
sru,max_delays_ns,10.847
sru,period_ns,0.847
sru,power_mw,195.061
sru,setup_slack_ns,0.013393
sru,synth_cells,85253
sru,timed_endpoints,75628
sru,wire_length_um,1.32519e+06
sru_eco1,bench_lookup_latency_cycles,6
sru_eco1,bench_lookups_per_cycle,3.267
sru_eco1,bench_lookups_per_cycle_syn5,3.247
sru_eco1,bench_reverse_ops_per_cycle,2.766
sru_eco1,bench_reverse_ops_per_cycle_syn5,2.759
sru_eco1,cell_area_um2,16546.3
sru_eco1,core_area_um2,115479
sru_eco1,die_area_um2,115479
sru_eco1,die_aspect_ratio,1.15324
sru_eco1,excepted_endpoints,300
sru_eco1,exceptions,18
sru_eco1,hold_slack_ns,0.00518
sru_eco1,max_delays_ns,10.847
sru_eco1,period_ns,0.847
sru_eco1,power_mw,204.473
sru_eco1,setup_slack_ns,0.027877
sru_eco1,synth_cells,91513
sru_eco1,timed_endpoints,79164
sru_eco1,wire_length_um,1.37729e+06
sru_rm8,bench_lookup_latency_cycles,6
sru_rm8,bench_lookups_per_cycle,2.598
sru_rm8,bench_lookups_per_cycle_syn5,2.58
sru_rm8,bench_reverse_ops_per_cycle,2.496
sru_rm8,bench_reverse_ops_per_cycle_syn5,2.044
sru_rm8,cell_area_um2,11680.8
sru_rm8,core_area_um2,110532
sru_rm8,die_area_um2,110532
sru_rm8,die_aspect_ratio,1.1346
sru_rm8,excepted_endpoints,300
sru_rm8,exceptions,18
sru_rm8,hold_slack_ns,0.004905
sru_rm8,max_delays_ns,10.847
sru_rm8,period_ns,0.847
sru_rm8,power_mw,187.776
sru_rm8,setup_slack_ns,0.016484
sru_rm8,synth_cells,63249
sru_rm8,timed_endpoints,59414
sru_rm8,wire_length_um,1.04093e+06
