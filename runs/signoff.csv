name,figure,value
francolin_bic,bench_latency_cycles,13
francolin_bic,bench_pixel_rate_mpix_s,850.17
francolin_bic,bench_power_from_ns,44222.7
francolin_bic,bench_power_to_ns,58703.1
francolin_bic,bench_power_window_cycles,15373
francolin_bic,bench_power_window_valid_percent,79.9
francolin_bic,cell_area_um2,7996.23
francolin_bic,core_area_um2,26140.7
francolin_bic,die_area_um2,26858.5
francolin_bic,excepted_endpoints,7132
francolin_bic,exceptions,6
francolin_bic,hold_slack_ns,0.003018
francolin_bic,max_delays_ns,0.9
francolin_bic,period_ns,0.941
francolin_bic,power_mw,31.4708
francolin_bic,setup_slack_ns,0.002685
francolin_bic,synth_cells,51700
francolin_bic,timed_endpoints,28478
francolin_bic,wire_length_um,266197
