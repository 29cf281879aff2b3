name,figure,value
eco_trial_tile,bench_close_latency_cycles,18
eco_trial_tile,bench_cycles,904
eco_trial_tile,bench_gray_pixels_per_cycle,32
eco_trial_tile,cell_area_um2,4022.9
eco_trial_tile,core_area_um2,9736.79
eco_trial_tile,die_area_um2,9840.53
eco_trial_tile,excepted_endpoints,0
eco_trial_tile,exceptions,3
eco_trial_tile,hold_slack_ns,0.00997
eco_trial_tile,period_ns,0.909
eco_trial_tile,power_mw,20.5098
eco_trial_tile,setup_slack_ns,0.02623
eco_trial_tile,synth_cells,26428
eco_trial_tile,timed_endpoints,22743
eco_trial_tile,wire_length_um,120807
eco_trial_top,bench_close_latency_cycles,18
eco_trial_top,bench_cycles,904
eco_trial_top,bench_gray_pixels_per_cycle,32
eco_trial_top,cell_area_um2,1847.37
eco_trial_top,core_area_um2,97503.9
eco_trial_top,die_area_um2,99051.5
eco_trial_top,excepted_endpoints,0
eco_trial_top,exceptions,3
eco_trial_top,hold_slack_ns,0.008515
eco_trial_top,period_ns,0.909
eco_trial_top,power_mw,171.758
eco_trial_top,setup_slack_ns,0.022581
eco_trial_top,synth_cells,6093
eco_trial_top,timed_endpoints,12234
eco_trial_top,wire_length_um,202446
rast_tile,bench_close_latency_cycles,18
rast_tile,bench_cycles,904
rast_tile,bench_gray_pixels_per_cycle,32
rast_tile,cell_area_um2,4022.9
rast_tile,core_area_um2,9736.79
rast_tile,die_area_um2,9840.53
rast_tile,excepted_endpoints,0
rast_tile,exceptions,3
rast_tile,hold_slack_ns,0.009963
rast_tile,period_ns,0.909
rast_tile,power_mw,20.5089
rast_tile,setup_slack_ns,0.026248
rast_tile,synth_cells,26428
rast_tile,timed_endpoints,22743
rast_tile,wire_length_um,120774
rast_top,bench_close_latency_cycles,18
rast_top,bench_cycles,904
rast_top,bench_gray_pixels_per_cycle,32
rast_top,cell_area_um2,1847.37
rast_top,core_area_um2,97503.9
rast_top,die_area_um2,99051.5
rast_top,excepted_endpoints,0
rast_top,exceptions,3
rast_top,hold_slack_ns,0.008515
rast_top,period_ns,0.909
rast_top,power_mw,171.758
rast_top,setup_slack_ns,0.022579
rast_top,synth_cells,6093
rast_top,timed_endpoints,12234
rast_top,wire_length_um,202434
