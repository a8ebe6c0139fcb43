name,figure,value
isc_pair,bench_cycles,30067
isc_pair,cell_area_um2,95.8927
isc_pair,core_area_um2,113280
isc_pair,die_area_um2,113416
isc_pair,excepted_endpoints,440
isc_pair,exceptions,12
isc_pair,hold_slack_ns,-0.00651
isc_pair,max_delays_ns,0.937
isc_pair,multicycles,3
isc_pair,period_ns,0.937
isc_pair,power_mw,0.0861922
isc_pair,setup_slack_ns,-0.083037
isc_pair,synth_cells,1
isc_pair,timed_endpoints,2314
isc_pair,wire_length_um,13259.5
isc_unit,bench_cycles,38668
isc_unit,bench_distinct_rate_pct,100
isc_unit,bench_random_rate_pct,97.39
isc_unit,bench_workload_end_ns,36246
isc_unit,bench_workload_start_ns,14.1
isc_unit,cell_area_um2,12778.8
isc_unit,core_area_um2,47737.8
isc_unit,die_area_um2,48916.5
isc_unit,excepted_endpoints,4
isc_unit,exceptions,4
isc_unit,hold_slack_ns,-0.069746
isc_unit,max_delays_ns,0.937
isc_unit,period_ns,0.937
isc_unit,power_mw,92.8443
isc_unit,setup_slack_ns,-0.122039
isc_unit,synth_cells,79785
isc_unit,timed_endpoints,61735
isc_unit,wire_length_um,842052
