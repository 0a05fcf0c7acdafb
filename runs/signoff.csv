name,figure,value
nunatak_fw,bench_bist_end_ns,163112
nunatak_fw,bench_bist_start_ns,118187
nunatak_fw,bench_keys_per_kcycle,500
nunatak_fw,bench_latency_cycles,6
nunatak_fw,bench_workload_end_ns,91338.2
nunatak_fw,bench_workload_start_ns,40295.2
nunatak_fw,cell_area_um2,1.02544e+06
nunatak_fw,core_area_um2,5.40954e+06
nunatak_fw,die_area_um2,5.51659e+06
nunatak_fw,die_aspect,1.50003
nunatak_fw,excepted_endpoints,18068
nunatak_fw,exceptions,14
nunatak_fw,hold_slack_ns,0.033343
nunatak_fw,max_delays_ns,8.5
nunatak_fw,period_ns,8.51
nunatak_fw,power_mw,134.133
nunatak_fw,setup_slack_ns,0.120036
nunatak_fw,synth_cells,42410
nunatak_fw,timed_endpoints,87710
nunatak_fw,wire_length_um,8.00667e+06
