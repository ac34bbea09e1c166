name,figure,value
sru,bench_lookup_latency_cycles,6
sru,bench_lookups_per_cycle,3.255
sru,bench_lookups_per_cycle_syn5,3.225
sru,bench_reverse_ops_per_cycle,2.781
sru,bench_reverse_ops_per_cycle_syn5,2.085
sru,cell_area_um2,15477.1
sru,core_area_um2,115479
sru,die_area_um2,115479
sru,die_aspect_ratio,1.15324
sru,excepted_endpoints,300
sru,exceptions,18
sru,hold_slack_ns,0.005088
sru,max_delays_ns,10.847
sru,period_ns,0.847
sru,power_mw,194.337
sru,setup_slack_ns,0.013393
sru,synth_cells,85253
sru,timed_endpoints,75628
sru,wire_length_um,1.32519e+06
sru_eco1,bench_lookup_latency_cycles,6
sru_eco1,bench_lookups_per_cycle,3.267
sru_eco1,bench_lookups_per_cycle_syn5,3.244
sru_eco1,bench_reverse_ops_per_cycle,2.782
sru_eco1,bench_reverse_ops_per_cycle_syn5,2.668
sru_eco1,cell_area_um2,17918.9
sru_eco1,core_area_um2,115479
sru_eco1,die_area_um2,115479
sru_eco1,die_aspect_ratio,1.15324
sru_eco1,excepted_endpoints,300
sru_eco1,exceptions,18
sru_eco1,hold_slack_ns,0.005208
sru_eco1,max_delays_ns,10.847
sru_eco1,period_ns,0.847
sru_eco1,power_mw,207.176
sru_eco1,setup_slack_ns,0.017722
sru_eco1,synth_cells,99221
sru_eco1,timed_endpoints,83538
sru_eco1,wire_length_um,1.52619e+06
sru_rm8,bench_lookup_latency_cycles,6
sru_rm8,bench_lookups_per_cycle,2.634
sru_rm8,bench_lookups_per_cycle_syn5,2.595
sru_rm8,bench_reverse_ops_per_cycle,2.49
sru_rm8,bench_reverse_ops_per_cycle_syn5,2.005
sru_rm8,cell_area_um2,11680.8
sru_rm8,core_area_um2,110532
sru_rm8,die_area_um2,110532
sru_rm8,die_aspect_ratio,1.1346
sru_rm8,excepted_endpoints,300
sru_rm8,exceptions,18
sru_rm8,hold_slack_ns,0.004905
sru_rm8,max_delays_ns,10.847
sru_rm8,period_ns,0.847
sru_rm8,power_mw,187.97
sru_rm8,setup_slack_ns,0.016484
sru_rm8,synth_cells,63249
sru_rm8,timed_endpoints,59414
sru_rm8,wire_length_um,1.04093e+06
