name,figure,value
ltm,bench_latency_cycles,16
ltm,bench_pixels_per_cycle,1
ltm,bench_solve_quarter_cycles,1209
ltm,cell_area_um2,5490.07
ltm,core_area_um2,36953.6
ltm,die_area_um2,38001.6
ltm,excepted_endpoints,10352
ltm,exceptions,23
ltm,hold_slack_ns,0.000164
ltm,max_delays_ns,5.889
ltm,period_ns,0.889
ltm,pixel_rate_gpps,1.12486
ltm,power_mw,79.5564
ltm,setup_slack_ns,0.074979
ltm,synth_cells,26435
ltm,timed_endpoints,40311
ltm,wire_length_um,351385
