name,figure,value
snap_cycler,bench_cycles,32385
snap_cycler,bench_ingest_accepted,27046
snap_cycler,bench_ingest_cycles,27049
snap_cycler,bench_load_end_ns,13118
snap_cycler,bench_load_start_ns,2486
snap_cycler,bench_snapshot_cycles,13
snap_cycler,cell_area_um2,10612.9
snap_cycler,core_area_um2,44824.8
snap_cycler,die_area_um2,49900.1
snap_cycler,excepted_endpoints,8
snap_cycler,exceptions,5
snap_cycler,hold_slack_ns,0.004458
snap_cycler,ingest_rate,0.999889
snap_cycler,max_delays_ns,0.425
snap_cycler,period_ns,0.851
snap_cycler,power_mw,197.694
snap_cycler,setup_slack_ns,0.027148
snap_cycler,synth_cells,48833
snap_cycler,timed_endpoints,63566
snap_cycler,wire_length_um,1.09558e+06
snap_cycler-eco,bench_cycles,32271
snap_cycler-eco,bench_ingest_accepted,26935
snap_cycler-eco,bench_ingest_cycles,26935
snap_cycler-eco,bench_load_end_ns,13065
snap_cycler-eco,bench_load_start_ns,2486
snap_cycler-eco,bench_snapshot_cycles,9
snap_cycler-eco,cell_area_um2,10231
snap_cycler-eco,core_area_um2,44824.8
snap_cycler-eco,die_area_um2,49900.1
snap_cycler-eco,excepted_endpoints,8
snap_cycler-eco,exceptions,5
snap_cycler-eco,hold_slack_ns,0.009811
snap_cycler-eco,ingest_rate,1
snap_cycler-eco,max_delays_ns,0.425
snap_cycler-eco,period_ns,0.851
snap_cycler-eco,power_mw,196.679
snap_cycler-eco,setup_slack_ns,0.030187
snap_cycler-eco,synth_cells,46718
snap_cycler-eco,timed_endpoints,62856
snap_cycler-eco,wire_length_um,1.05149e+06
snap_cycler-trailer,bench_aborts,0
snap_cycler-trailer,bench_cycles,32781
snap_cycler-trailer,bench_drain_end_in,12
snap_cycler-trailer,bench_drain_end_out,14
snap_cycler-trailer,bench_empty_books,0
snap_cycler-trailer,bench_full_book_period_max,10
snap_cycler-trailer,bench_full_book_period_x100,1000
snap_cycler-trailer,bench_ingest_accepted,27193
snap_cycler-trailer,bench_ingest_cycles,27197
snap_cycler-trailer,bench_late_headers,1
snap_cycler-trailer,bench_load_end_ns,13130
snap_cycler-trailer,bench_load_start_ns,2486
snap_cycler-trailer,bench_none_queued,58
snap_cycler-trailer,bench_owed_rewalks,0
snap_cycler-trailer,bench_queued_during_drain,0
snap_cycler-trailer,bench_queued_during_walk,4
snap_cycler-trailer,bench_scheduled_headers,61
snap_cycler-trailer,bench_snapshot_cycles,9
snap_cycler-trailer,bench_trailer_ingest_accepted,99
snap_cycler-trailer,bench_trailer_ingest_cycles,99
snap_cycler-trailer,bench_trailer_snapshot_cycles,10
snap_cycler-trailer,bench_trailer_wait_max,1
snap_cycler-trailer,bench_trailers,62
snap_cycler-trailer,cell_area_um2,12919.6
snap_cycler-trailer,core_area_um2,44824.8
snap_cycler-trailer,die_area_um2,49900.1
snap_cycler-trailer,excepted_endpoints,8
snap_cycler-trailer,exceptions,5
snap_cycler-trailer,hold_slack_ns,0.00827
snap_cycler-trailer,ingest_rate,0.999853
snap_cycler-trailer,max_delays_ns,0.425
snap_cycler-trailer,period_ns,0.851
snap_cycler-trailer,power_mw,202.096
snap_cycler-trailer,setup_slack_ns,0.008626
snap_cycler-trailer,synth_cells,56609
snap_cycler-trailer,timed_endpoints,78470
snap_cycler-trailer,wire_length_um,1.15378e+06
