name,figure,value
sru,bench_lookup_latency_cycles,6
sru,bench_lookups_per_cycle,3.276
sru,bench_reverse_ops_per_cycle,2.671
sru,cell_area_um2,15868.9
sru,core_area_um2,115479
sru,die_area_um2,115479
sru,die_aspect_ratio,1.15324
sru,excepted_endpoints,300
sru,exceptions,18
sru,hold_slack_ns,0.00923
sru,max_delays_ns,10.847
sru,period_ns,0.847
sru,power_mw,277.333
sru,setup_slack_ns,0.024809
sru,synth_cells,85874
sru,timed_endpoints,80088
sru,wire_length_um,1.34783e+06
