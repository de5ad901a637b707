name,figure,value
ltm,bench_latency_cycles,16
ltm,bench_pixels_per_cycle,1
ltm,bench_solve_quarter_cycles,1209
ltm,cell_area_um2,5690.89
ltm,core_area_um2,36953.6
ltm,die_area_um2,38001.6
ltm,excepted_endpoints,10395
ltm,exceptions,23
ltm,hold_slack_ns,0.00327
ltm,max_delays_ns,5.889
ltm,period_ns,0.889
ltm,pixel_rate_gpps,1.12486
ltm,power_mw,47.7796
ltm,setup_slack_ns,0.145599
ltm,synth_cells,27260
ltm,timed_endpoints,40515
ltm,wire_length_um,372892
ltm-slew_rise,bench_latency_cycles,16
ltm-slew_rise,bench_pixels_per_cycle,1
ltm-slew_rise,bench_solve_quarter_cycles,1209
ltm-slew_rise,cell_area_um2,5631.86
ltm-slew_rise,core_area_um2,36953.6
ltm-slew_rise,die_area_um2,38001.6
ltm-slew_rise,excepted_endpoints,10393
ltm-slew_rise,exceptions,23
ltm-slew_rise,hold_slack_ns,0.003403
ltm-slew_rise,max_delays_ns,5.889
ltm-slew_rise,period_ns,0.889
ltm-slew_rise,pixel_rate_gpps,1.12486
ltm-slew_rise,power_mw,47.7675
ltm-slew_rise,setup_slack_ns,0.080962
ltm-slew_rise,synth_cells,26788
ltm-slew_rise,timed_endpoints,40509
ltm-slew_rise,wire_length_um,366918
ltm_1250,bench_latency_cycles,16
ltm_1250,bench_pixels_per_cycle,1
ltm_1250,bench_solve_quarter_cycles,1209
ltm_1250,cell_area_um2,5690.89
ltm_1250,core_area_um2,36953.6
ltm_1250,die_area_um2,38001.6
ltm_1250,excepted_endpoints,10395
ltm_1250,exceptions,23
ltm_1250,hold_slack_ns,0.00327
ltm_1250,max_delays_ns,5.8
ltm_1250,period_ns,0.8
ltm_1250,pixel_rate_gpps,1.25
ltm_1250,power_mw,52.9686
ltm_1250,setup_slack_ns,0.056599
ltm_1250,synth_cells,27260
ltm_1250,timed_endpoints,40515
ltm_1250,wire_length_um,372892
ltm_2x1,bench_latency_cycles,16
ltm_2x1,bench_pixels_per_cycle,1
ltm_2x1,bench_solve_quarter_cycles,1209
ltm_2x1,cell_area_um2,5615.46
ltm_2x1,core_area_um2,37329.5
ltm_2x1,die_area_um2,38220.6
ltm_2x1,excepted_endpoints,10395
ltm_2x1,exceptions,23
ltm_2x1,hold_slack_ns,0.003669
ltm_2x1,max_delays_ns,5.889
ltm_2x1,period_ns,0.889
ltm_2x1,pixel_rate_gpps,1.12486
ltm_2x1,power_mw,47.6858
ltm_2x1,setup_slack_ns,0.063766
ltm_2x1,synth_cells,27260
ltm_2x1,timed_endpoints,40515
ltm_2x1,wire_length_um,309606
