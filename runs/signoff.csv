name,figure,value
occlusion_blender,bench_busy_end_ns,919.218
occlusion_blender,bench_busy_start_ns,269.774
occlusion_blender,bench_idle_end_ns,2099.7
occlusion_blender,bench_idle_start_ns,965.304
occlusion_blender,bench_latency_cycles,21
occlusion_blender,bench_pixels_per_lane_cycle,1
occlusion_blender,cell_area_um2,13522.1
occlusion_blender,core_area_um2,31886.5
occlusion_blender,die_area_um2,33804
occlusion_blender,excepted_endpoints,0
occlusion_blender,exceptions,2
occlusion_blender,hold_slack_ns,0.01402
occlusion_blender,period_ns,0.709
occlusion_blender,power_mw,125.939
occlusion_blender,setup_slack_ns,0.027651
occlusion_blender,synth_cells,76849
occlusion_blender,timed_endpoints,62804
occlusion_blender,wire_length_um,545452
occlusion_blender_eco1,bench_busy_end_ns,919.218
occlusion_blender_eco1,bench_busy_start_ns,269.774
occlusion_blender_eco1,bench_idle_end_ns,2099.7
occlusion_blender_eco1,bench_idle_start_ns,965.304
occlusion_blender_eco1,bench_latency_cycles,21
occlusion_blender_eco1,bench_pixels_per_lane_cycle,1
occlusion_blender_eco1,cell_area_um2,13526.1
occlusion_blender_eco1,core_area_um2,31886.5
occlusion_blender_eco1,die_area_um2,33804
occlusion_blender_eco1,excepted_endpoints,0
occlusion_blender_eco1,exceptions,2
occlusion_blender_eco1,hold_slack_ns,0.01402
occlusion_blender_eco1,period_ns,0.709
occlusion_blender_eco1,power_mw,125.949
occlusion_blender_eco1,setup_slack_ns,0.027651
occlusion_blender_eco1,synth_cells,76779
occlusion_blender_eco1,timed_endpoints,62804
occlusion_blender_eco1,wire_length_um,545616
occlusion_blender_eco2,bench_busy_end_ns,919.218
occlusion_blender_eco2,bench_busy_start_ns,269.774
occlusion_blender_eco2,bench_idle_end_ns,2099.7
occlusion_blender_eco2,bench_idle_start_ns,965.304
occlusion_blender_eco2,bench_latency_cycles,21
occlusion_blender_eco2,bench_pixels_per_lane_cycle,1
occlusion_blender_eco2,cell_area_um2,13698.2
occlusion_blender_eco2,core_area_um2,31886.5
occlusion_blender_eco2,die_area_um2,33804
occlusion_blender_eco2,excepted_endpoints,0
occlusion_blender_eco2,exceptions,2
occlusion_blender_eco2,hold_slack_ns,0.00292
occlusion_blender_eco2,period_ns,0.709
occlusion_blender_eco2,power_mw,120.363
occlusion_blender_eco2,setup_slack_ns,0.012447
occlusion_blender_eco2,standard_cell_power_mw,49.3105
occlusion_blender_eco2,synth_cells,78850
occlusion_blender_eco2,timed_endpoints,63012
occlusion_blender_eco2,wire_length_um,544197
occlusion_blender_eco3,bench_busy_end_ns,919.928
occlusion_blender_eco3,bench_busy_start_ns,270.483
occlusion_blender_eco3,bench_idle_end_ns,2100.41
occlusion_blender_eco3,bench_idle_start_ns,966.012
occlusion_blender_eco3,bench_latency_cycles,21
occlusion_blender_eco3,bench_pixels_per_lane_cycle,1
occlusion_blender_eco3,cell_area_um2,13679.2
occlusion_blender_eco3,core_area_um2,31886.5
occlusion_blender_eco3,die_area_um2,33804
occlusion_blender_eco3,excepted_endpoints,0
occlusion_blender_eco3,exceptions,2
occlusion_blender_eco3,hold_slack_ns,0.003503
occlusion_blender_eco3,period_ns,0.709
occlusion_blender_eco3,power_mw,120.323
occlusion_blender_eco3,setup_slack_ns,0.018305
occlusion_blender_eco3,standard_cell_power_mw,49.4723
occlusion_blender_eco3,synth_cells,78597
occlusion_blender_eco3,timed_endpoints,63028
occlusion_blender_eco3,wire_length_um,530700
occlusion_blender_g1600,bench_busy_end_ns,810.313
occlusion_blender_g1600,bench_busy_start_ns,237.813
occlusion_blender_g1600,bench_idle_end_ns,1850.94
occlusion_blender_g1600,bench_idle_start_ns,850.938
occlusion_blender_g1600,bench_latency_cycles,21
occlusion_blender_g1600,bench_pixels_per_lane_cycle,1
occlusion_blender_g1600,cell_area_um2,13639.3
occlusion_blender_g1600,core_area_um2,31886.5
occlusion_blender_g1600,die_area_um2,33804
occlusion_blender_g1600,excepted_endpoints,0
occlusion_blender_g1600,exceptions,2
occlusion_blender_g1600,hold_slack_ns,0.004637
occlusion_blender_g1600,period_ns,0.625
occlusion_blender_g1600,power_mw,135.057
occlusion_blender_g1600,setup_slack_ns,0.015429
occlusion_blender_g1600,standard_cell_power_mw,57.5342
occlusion_blender_g1600,synth_cells,83902
occlusion_blender_g1600,timed_endpoints,63000
occlusion_blender_g1600,wire_length_um,547705
occlusion_blender_lp,bench_busy_end_ns,919.218
occlusion_blender_lp,bench_busy_start_ns,269.774
occlusion_blender_lp,bench_idle_end_ns,2099.7
occlusion_blender_lp,bench_idle_start_ns,965.304
occlusion_blender_lp,bench_latency_cycles,21
occlusion_blender_lp,bench_pixels_per_lane_cycle,1
occlusion_blender_lp,cell_area_um2,13153.9
occlusion_blender_lp,core_area_um2,31886.5
occlusion_blender_lp,die_area_um2,33804
occlusion_blender_lp,excepted_endpoints,0
occlusion_blender_lp,exceptions,2
occlusion_blender_lp,hold_slack_ns,0.003451
occlusion_blender_lp,period_ns,0.709
occlusion_blender_lp,power_mw,119.575
occlusion_blender_lp,setup_slack_ns,0.015403
occlusion_blender_lp,standard_cell_power_mw,48.7309
occlusion_blender_lp,synth_cells,77252
occlusion_blender_lp,timed_endpoints,63000
occlusion_blender_lp,wire_length_um,534936
occlusion_blender_spare,bench_busy_end_ns,919.218
occlusion_blender_spare,bench_busy_start_ns,269.774
occlusion_blender_spare,bench_idle_end_ns,2099.7
occlusion_blender_spare,bench_idle_start_ns,965.304
occlusion_blender_spare,bench_latency_cycles,21
occlusion_blender_spare,bench_pixels_per_lane_cycle,1
occlusion_blender_spare,cell_area_um2,13698.2
occlusion_blender_spare,core_area_um2,31886.5
occlusion_blender_spare,die_area_um2,33804
occlusion_blender_spare,excepted_endpoints,0
occlusion_blender_spare,exceptions,2
occlusion_blender_spare,hold_slack_ns,0.002935
occlusion_blender_spare,period_ns,0.709
occlusion_blender_spare,power_mw,120.348
occlusion_blender_spare,setup_slack_ns,0.012334
occlusion_blender_spare,standard_cell_power_mw,49.2966
occlusion_blender_spare,synth_cells,77252
occlusion_blender_spare,timed_endpoints,63000
occlusion_blender_spare,wire_length_um,543436
