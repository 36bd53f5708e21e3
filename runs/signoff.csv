name,figure,value
link_trainer,bench_factor_bank_duty,0.295
link_trainer,bench_factor_end_ns,104158
link_trainer,bench_factor_lane_duty,0.337
link_trainer,bench_factor_start_ns,75764.9
link_trainer,bench_pivot_latency,22
link_trainer,bench_post_capture_cycles,18191
link_trainer,bench_train_cycles,19472
link_trainer,cell_area_um2,2.06284e+06
link_trainer,core_area_um2,4.87314e+06
link_trainer,die_area_um2,4.99599e+06
link_trainer,excepted_endpoints,30032
link_trainer,exceptions,27
link_trainer,hold_slack_ns,0.146815
link_trainer,max_delays_ns,22.45
link_trainer,period_ns,6.45
link_trainer,power_mw,181.652
link_trainer,setup_slack_ns,0.517673
link_trainer,synth_cells,107307
link_trainer,timed_endpoints,140973
link_trainer,wire_length_um,8.9199e+06
