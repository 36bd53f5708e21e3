name,figure,value
link_trainer,bench_factor_bank_duty,0.295
link_trainer,bench_factor_end_ns,93661.3
link_trainer,bench_factor_lane_duty,0.337
link_trainer,bench_factor_start_ns,68129.7
link_trainer,bench_pivot_latency,22
link_trainer,bench_post_capture_cycles,18191
link_trainer,bench_train_cycles,19442
link_trainer,cell_area_um2,2.18236e+06
link_trainer,core_area_um2,4.87314e+06
link_trainer,die_area_um2,4.99599e+06
link_trainer,excepted_endpoints,30284
link_trainer,exceptions,27
link_trainer,hold_slack_ns,0.129179
link_trainer,max_delays_ns,21.8
link_trainer,period_ns,5.8
link_trainer,power_mw,152.973
link_trainer,setup_slack_ns,0.133503
link_trainer,synth_cells,106489
link_trainer,timed_endpoints,142336
link_trainer,wire_length_um,9.43111e+06
