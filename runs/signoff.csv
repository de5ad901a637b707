name,figure,value
ltm,bench_latency_cycles,16
ltm,bench_pixels_per_cycle,1
ltm,bench_solve_quarter_cycles,1209
ltm,cell_area_um2,6188.39
ltm,core_area_um2,37161.5
ltm,die_area_um2,38212.4
ltm,excepted_endpoints,1372
ltm,exceptions,22
ltm,hold_slack_ns,0.010664
ltm,max_delays_ns,5.889
ltm,period_ns,0.889
ltm,pixel_rate_gpps,1.12486
ltm,power_mw,79.7087
ltm,setup_slack_ns,0.079647
ltm,synth_cells,26410
ltm,timed_endpoints,40311
ltm,wire_length_um,343947
