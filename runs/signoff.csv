name,figure,value
isc_pair,bench_cycles,30229
isc_pair,cell_area_um2,66.7035
isc_pair,core_area_um2,111038
isc_pair,die_area_um2,111170
isc_pair,excepted_endpoints,440
isc_pair,exceptions,12
isc_pair,hold_slack_ns,0.016908
isc_pair,max_delays_ns,0.937
isc_pair,multicycles,3
isc_pair,period_ns,0.937
isc_pair,power_mw,187.278
isc_pair,setup_slack_ns,0.024601
isc_pair,synth_cells,1
isc_pair,timed_endpoints,2314
isc_pair,wire_length_um,13140.8
isc_unit,bench_cycles,41626
isc_unit,bench_distinct_rate_pct,100.02
isc_unit,bench_random_rate_pct,99.95
isc_unit,bench_workload_end_ns,39017.6
isc_unit,bench_workload_start_ns,14.1
isc_unit,cell_area_um2,11312.7
isc_unit,core_area_um2,46614.7
isc_unit,die_area_um2,47793.5
isc_unit,excepted_endpoints,4
isc_unit,exceptions,4
isc_unit,hold_slack_ns,0.004163
isc_unit,max_delays_ns,0.937
isc_unit,period_ns,0.937
isc_unit,power_mw,90.2282
isc_unit,setup_slack_ns,0.012028
isc_unit,synth_cells,76033
isc_unit,timed_endpoints,60882
isc_unit,wire_length_um,719323
