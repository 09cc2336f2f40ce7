name,figure,value
dmt,bench_cycles,25306
dmt,bench_misses_max_outstanding,16
dmt,bench_reset_first_accept_edge,3
dmt,bench_same_triangle_steps_per_lane_cycle,0.8112
dmt,bench_setup_rays_per_cycle,0.0617
dmt,bench_single_ray_cycles_cold,240
dmt,bench_single_ray_cycles_warm,142
dmt,bench_steady_steps_per_lane_cycle,0.8342
dmt,bench_step_limit_records,100
dmt,bench_steps_per_lane_cycle,0.3389
dmt,cell_area_um2,21179.3
dmt,core_area_um2,82792
dmt,die_area_um2,85346.9
dmt,excepted_endpoints,348
dmt,exceptions,8
dmt,hold_slack_ns,0.009242
dmt,max_delays_ns,10.952
dmt,period_ns,0.952
dmt,power_mw,245.878
dmt,setup_slack_ns,0.020645
dmt,synth_cells,113025
dmt,timed_endpoints,119660
dmt,wire_length_um,1.63439e+06
