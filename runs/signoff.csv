name,figure,value
dmt,bench_cycles,9923
dmt,bench_frames_reset_first_accept_edge,3
dmt,bench_frames_runs_of_1_rays_per_cycle,0.0476
dmt,bench_frames_runs_of_2_rays_per_cycle,0.0977
dmt,bench_misses_max_outstanding,16
dmt,bench_reset_first_accept_edge,3
dmt,bench_same_triangle_steps_per_lane_cycle,0.9485
dmt,bench_setup_rays_per_cycle,0.165
dmt,bench_single_ray_cycles_cold,225
dmt,bench_single_ray_cycles_warm,142
dmt,bench_steady_steps_per_lane_cycle,0.9228
dmt,bench_step_limit_records,100
dmt,bench_steps_per_lane_cycle,0.9202
dmt,cell_area_um2,28239.5
dmt,core_area_um2,82792
dmt,die_area_um2,85346.9
dmt,excepted_endpoints,348
dmt,exceptions,8
dmt,hold_slack_ns,0.007887
dmt,max_delays_ns,10.952
dmt,period_ns,0.952
dmt,power_mw,282.329
dmt,setup_slack_ns,0.008712
dmt,synth_cells,142742
dmt,timed_endpoints,165196
dmt,wire_length_um,1.99817e+06
dmt_idle,bench_cycles,9923
dmt_idle,bench_frames_reset_first_accept_edge,3
dmt_idle,bench_frames_runs_of_1_rays_per_cycle,0.0476
dmt_idle,bench_frames_runs_of_2_rays_per_cycle,0.0977
dmt_idle,bench_misses_max_outstanding,16
dmt_idle,bench_reset_first_accept_edge,3
dmt_idle,bench_same_triangle_steps_per_lane_cycle,0.9485
dmt_idle,bench_setup_rays_per_cycle,0.165
dmt_idle,bench_single_ray_cycles_cold,225
dmt_idle,bench_single_ray_cycles_warm,142
dmt_idle,bench_steady_steps_per_lane_cycle,0.9228
dmt_idle,bench_step_limit_records,100
dmt_idle,bench_steps_per_lane_cycle,0.9202
dmt_idle,cell_area_um2,28348
dmt_idle,core_area_um2,82792
dmt_idle,die_area_um2,85346.9
dmt_idle,excepted_endpoints,348
dmt_idle,exceptions,8
dmt_idle,hold_slack_ns,0.008288
dmt_idle,max_delays_ns,10.952
dmt_idle,period_ns,0.952
dmt_idle,power_mw,280.592
dmt_idle,setup_slack_ns,0.011835
dmt_idle,synth_cells,143230
dmt_idle,timed_endpoints,165140
dmt_idle,wire_length_um,1.92024e+06
