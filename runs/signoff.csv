name,figure,value
gnateater,bench_bist_cycles,20511
gnateater,bench_bist_end_ns,57881
gnateater,bench_bist_start_ns,6681
gnateater,bench_cut_through_cycles,14
gnateater,bench_cycles,32309
gnateater,bench_dequeue_express_gbps,6.4
gnateater,bench_dequeue_gbps,6.402
gnateater,bench_dequeue_preempt_gbps,6.4
gnateater,bench_enqueue_express_gbps,6.4
gnateater,bench_enqueue_gbps,6.4
gnateater,bench_enqueue_preempt_gbps,6.4
gnateater,bench_express_wait_cycles,20
gnateater,bench_frame_65_gbps,4.333
gnateater,bench_frame_gbps,6.284
gnateater,cell_area_um2,1.03571e+06
gnateater,core_area_um2,5.14586e+06
gnateater,die_area_um2,5.24666e+06
gnateater,excepted_endpoints,13928
gnateater,exceptions,14
gnateater,hold_slack_ns,0.041693
gnateater,max_delays_ns,10
gnateater,period_ns,10
gnateater,power_mw,135.448
gnateater,setup_slack_ns,0.397785
gnateater,synth_cells,41025
gnateater,timed_endpoints,83518
gnateater,wire_length_um,4.76279e+06
gnateater_eco1,bench_bist_cycles,20511
gnateater_eco1,bench_bist_end_ns,57881
gnateater_eco1,bench_bist_start_ns,6681
gnateater_eco1,bench_cut_through_cycles,14
gnateater_eco1,bench_cycles,32309
gnateater_eco1,bench_dequeue_express_gbps,6.4
gnateater_eco1,bench_dequeue_gbps,6.402
gnateater_eco1,bench_dequeue_preempt_gbps,6.4
gnateater_eco1,bench_enqueue_express_gbps,6.4
gnateater_eco1,bench_enqueue_gbps,6.4
gnateater_eco1,bench_enqueue_preempt_gbps,6.4
gnateater_eco1,bench_express_wait_cycles,20
gnateater_eco1,bench_frame_65_gbps,4.333
gnateater_eco1,bench_frame_gbps,6.284
gnateater_eco1,cell_area_um2,1.04379e+06
gnateater_eco1,core_area_um2,5.14586e+06
gnateater_eco1,die_area_um2,5.24666e+06
gnateater_eco1,excepted_endpoints,13928
gnateater_eco1,exceptions,14
gnateater_eco1,hold_slack_ns,0.047129
gnateater_eco1,max_delays_ns,10
gnateater_eco1,period_ns,10
gnateater_eco1,power_mw,135.481
gnateater_eco1,setup_slack_ns,0.219393
gnateater_eco1,synth_cells,41124
gnateater_eco1,timed_endpoints,83518
gnateater_eco1,wire_length_um,4.84223e+06
gnateater_g16,bench_bist_cycles,20511
gnateater_g16,bench_bist_end_ns,55681
gnateater_g16,bench_bist_start_ns,4481
gnateater_g16,bench_cut_through_cycles,14
gnateater_g16,bench_cycles,32089
gnateater_g16,bench_dequeue_express_gbps,6.4
gnateater_g16,bench_dequeue_gbps,6.402
gnateater_g16,bench_dequeue_preempt_gbps,6.4
gnateater_g16,bench_enqueue_express_gbps,6.4
gnateater_g16,bench_enqueue_gbps,6.4
gnateater_g16,bench_enqueue_preempt_gbps,6.4
gnateater_g16,bench_express_wait_cycles,20
gnateater_g16,bench_frame_65_gbps,4.333
gnateater_g16,bench_frame_gbps,6.284
gnateater_g16,cell_area_um2,1.19122e+06
gnateater_g16,core_area_um2,5.35792e+06
gnateater_g16,die_area_um2,5.46078e+06
gnateater_g16,excepted_endpoints,17196
gnateater_g16,exceptions,13
gnateater_g16,hold_slack_ns,0.057759
gnateater_g16,max_delays_ns,10
gnateater_g16,period_ns,10
gnateater_g16,power_mw,143.475
gnateater_g16,setup_slack_ns,0.340091
gnateater_g16,synth_cells,47986
gnateater_g16,timed_endpoints,102648
gnateater_g16,wire_length_um,5.91026e+06
gnateater_v102,bench_bist_cycles,20511
gnateater_v102,bench_bist_end_ns,57881
gnateater_v102,bench_bist_start_ns,6681
gnateater_v102,bench_cut_through_cycles,14
gnateater_v102,bench_cycles,32309
gnateater_v102,bench_dequeue_express_gbps,6.4
gnateater_v102,bench_dequeue_gbps,6.402
gnateater_v102,bench_dequeue_preempt_gbps,6.4
gnateater_v102,bench_enqueue_express_gbps,6.4
gnateater_v102,bench_enqueue_gbps,6.4
gnateater_v102,bench_enqueue_preempt_gbps,6.4
gnateater_v102,bench_express_wait_cycles,20
gnateater_v102,bench_frame_65_gbps,4.333
gnateater_v102,bench_frame_gbps,6.284
gnateater_v102,cell_area_um2,1.04066e+06
gnateater_v102,core_area_um2,5.14586e+06
gnateater_v102,die_area_um2,5.24666e+06
gnateater_v102,excepted_endpoints,13612
gnateater_v102,exceptions,13
gnateater_v102,hold_slack_ns,0.062239
gnateater_v102,max_delays_ns,10
gnateater_v102,period_ns,10
gnateater_v102,power_mw,136.053
gnateater_v102,setup_slack_ns,0.153095
gnateater_v102,synth_cells,41044
gnateater_v102,timed_endpoints,91235
gnateater_v102,wire_length_um,4.99141e+06
gnateater_v111,bench_bist_cycles,20511
gnateater_v111,bench_bist_end_ns,57881
gnateater_v111,bench_bist_start_ns,6681
gnateater_v111,bench_cut_through_cycles,14
gnateater_v111,bench_cycles,32309
gnateater_v111,bench_dequeue_express_gbps,6.4
gnateater_v111,bench_dequeue_gbps,6.402
gnateater_v111,bench_dequeue_preempt_gbps,6.4
gnateater_v111,bench_enqueue_express_gbps,6.4
gnateater_v111,bench_enqueue_gbps,6.4
gnateater_v111,bench_enqueue_preempt_gbps,6.4
gnateater_v111,bench_express_wait_cycles,20
gnateater_v111,bench_frame_65_gbps,4.333
gnateater_v111,bench_frame_gbps,6.284
gnateater_v111,cell_area_um2,1.03555e+06
gnateater_v111,core_area_um2,5.14586e+06
gnateater_v111,die_area_um2,5.24666e+06
gnateater_v111,excepted_endpoints,13612
gnateater_v111,exceptions,13
gnateater_v111,hold_slack_ns,0.049016
gnateater_v111,max_delays_ns,10
gnateater_v111,period_ns,10
gnateater_v111,power_mw,134.93
gnateater_v111,setup_slack_ns,0.158439
gnateater_v111,synth_cells,40973
gnateater_v111,timed_endpoints,91119
gnateater_v111,wire_length_um,4.87764e+06
