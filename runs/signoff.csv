name,figure,value
isc_pair,bench_cycles,30081
isc_pair,cell_area_um2,66.7035
isc_pair,core_area_um2,114165
isc_pair,die_area_um2,114302
isc_pair,excepted_endpoints,440
isc_pair,exceptions,12
isc_pair,hold_slack_ns,0.016544
isc_pair,max_delays_ns,0.937
isc_pair,multicycles,3
isc_pair,period_ns,0.937
isc_pair,power_mw,187.278
isc_pair,setup_slack_ns,0.024878
isc_pair,synth_cells,1
isc_pair,timed_endpoints,2314
isc_pair,wire_length_um,13161.7
isc_unit,bench_cycles,38668
isc_unit,bench_distinct_rate_pct,100
isc_unit,bench_random_rate_pct,97.39
isc_unit,bench_workload_end_ns,36246
isc_unit,bench_workload_start_ns,14.1
isc_unit,cell_area_um2,11916.9
isc_unit,core_area_um2,48124.5
isc_unit,die_area_um2,49310.7
isc_unit,excepted_endpoints,4
isc_unit,exceptions,4
isc_unit,hold_slack_ns,0.004304
isc_unit,max_delays_ns,0.937
isc_unit,period_ns,0.937
isc_unit,power_mw,92.5612
isc_unit,setup_slack_ns,0.01252
isc_unit,synth_cells,79494
isc_unit,timed_endpoints,61732
isc_unit,wire_length_um,796622
