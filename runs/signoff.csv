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
francolin_bic_peak,bench_latency_cycles,13
francolin_bic_peak,bench_pixel_rate_mpix_s,850.17
francolin_bic_peak,bench_power_from_ns,44222.7
francolin_bic_peak,bench_power_to_ns,58703.1
francolin_bic_peak,bench_power_window_cycles,15373
francolin_bic_peak,bench_power_window_valid_percent,79.9
francolin_bic_peak,cell_area_um2,8084.96
francolin_bic_peak,core_area_um2,26140.7
francolin_bic_peak,die_area_um2,26858.5
francolin_bic_peak,excepted_endpoints,7252
francolin_bic_peak,exceptions,6
francolin_bic_peak,hold_slack_ns,0.004159
francolin_bic_peak,max_delays_ns,0.9
francolin_bic_peak,period_ns,0.941
francolin_bic_peak,power_mw,31.5584
francolin_bic_peak,setup_slack_ns,0.008604
francolin_bic_peak,synth_cells,51683
francolin_bic_peak,timed_endpoints,29020
francolin_bic_peak,wire_length_um,284163
