name,figure,value
snap_cycler,bench_cycles,17831
snap_cycler,bench_ingest_accepted,12493
snap_cycler,bench_ingest_cycles,12493
snap_cycler,bench_load_end_ns,13118
snap_cycler,bench_load_start_ns,2486
snap_cycler,bench_snapshot_cycles,9
snap_cycler,cell_area_um2,10078.1
snap_cycler,core_area_um2,44824.8
snap_cycler,die_area_um2,49900.1
snap_cycler,excepted_endpoints,8
snap_cycler,exceptions,5
snap_cycler,hold_slack_ns,0.010335
snap_cycler,ingest_rate,1
snap_cycler,max_delays_ns,0.425
snap_cycler,period_ns,0.851
snap_cycler,power_mw,194.834
snap_cycler,setup_slack_ns,0.012914
snap_cycler,synth_cells,46295
snap_cycler,timed_endpoints,61884
snap_cycler,wire_length_um,1.06484e+06
