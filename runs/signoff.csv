name,figure,value
vrc_part,bench_dense_end_ns,11101
vrc_part,bench_dense_start_ns,6935
vrc_part,bench_lanes,3
vrc_part,bench_tile_cycles,4853
vrc_part,bench_tile_samples,50601
vrc_part,cell_area_um2,11598.2
vrc_part,core_area_um2,19563.7
vrc_part,die_area_um2,29645.6
vrc_part,excepted_endpoints,288
vrc_part,exceptions,14
vrc_part,hold_slack_ns,0.001481
vrc_part,max_delays_ns,9.52
vrc_part,period_ns,0.952
vrc_part,power_mw,66.1359
vrc_part,setup_slack_ns,0.033251
vrc_part,synth_cells,58906
vrc_part,timed_endpoints,138196
vrc_part,wire_length_um,583418
vrc_part_1100,bench_dense_end_ns,10627
vrc_part_1100,bench_dense_start_ns,6653
vrc_part_1100,bench_lanes,3
vrc_part_1100,bench_tile_cycles,4867
vrc_part_1100,bench_tile_samples,50601
vrc_part_1100,cell_area_um2,11587.5
vrc_part_1100,core_area_um2,19563.7
vrc_part_1100,die_area_um2,29645.6
vrc_part_1100,excepted_endpoints,288
vrc_part_1100,exceptions,14
vrc_part_1100,hold_slack_ns,0.005707
vrc_part_1100,max_delays_ns,9.09
vrc_part_1100,period_ns,0.909
vrc_part_1100,power_mw,69.5076
vrc_part_1100,setup_slack_ns,0.038615
vrc_part_1100,synth_cells,57844
vrc_part_1100,timed_endpoints,138196
vrc_part_1100,wire_length_um,565161
vrc_part_1100_spare,bench_dense_end_ns,10627
vrc_part_1100_spare,bench_dense_start_ns,6653
vrc_part_1100_spare,bench_lanes,3
vrc_part_1100_spare,bench_tile_cycles,4867
vrc_part_1100_spare,bench_tile_samples,50601
vrc_part_1100_spare,cell_area_um2,11617.8
vrc_part_1100_spare,core_area_um2,19563.7
vrc_part_1100_spare,die_area_um2,29645.6
vrc_part_1100_spare,excepted_endpoints,288
vrc_part_1100_spare,exceptions,14
vrc_part_1100_spare,hold_slack_ns,0.003146
vrc_part_1100_spare,max_delays_ns,9.09
vrc_part_1100_spare,period_ns,0.909
vrc_part_1100_spare,power_mw,69.8823
vrc_part_1100_spare,setup_slack_ns,0.038952
vrc_part_1100_spare,synth_cells,57844
vrc_part_1100_spare,timed_endpoints,138564
vrc_part_1100_spare,wire_length_um,568960
vrc_top,bench_dense_end_ns,11101
vrc_top,bench_dense_start_ns,6935
vrc_top,bench_lanes,3
vrc_top,bench_tile_cycles,4853
vrc_top,bench_tile_samples,50601
vrc_top,cell_area_um2,5327.63
vrc_top,core_area_um2,26387.9
vrc_top,die_area_um2,150324
vrc_top,excepted_endpoints,2784
vrc_top,exceptions,38
vrc_top,hold_slack_ns,0.006218
vrc_top,max_delays_ns,20.472
vrc_top,period_ns,0.952
vrc_top,power_mw,300.087
vrc_top,setup_slack_ns,0.038396
vrc_top,synth_cells,26023
vrc_top,tile_lane_cycles,14559
vrc_top,timed_endpoints,74008
vrc_top,wire_length_um,618390
vrc_top-eco1,bench_dense_end_ns,11101
vrc_top-eco1,bench_dense_start_ns,6935
vrc_top-eco1,bench_lanes,3
vrc_top-eco1,bench_tile_cycles,4853
vrc_top-eco1,bench_tile_samples,50601
vrc_top-eco1,cell_area_um2,5336.83
vrc_top-eco1,core_area_um2,26387.9
vrc_top-eco1,die_area_um2,150324
vrc_top-eco1,excepted_endpoints,2788
vrc_top-eco1,exceptions,38
vrc_top-eco1,hold_slack_ns,0.006218
vrc_top-eco1,max_delays_ns,20.472
vrc_top-eco1,period_ns,0.952
vrc_top-eco1,power_mw,300.089
vrc_top-eco1,setup_slack_ns,0.03363
vrc_top-eco1,synth_cells,26045
vrc_top-eco1,tile_lane_cycles,14559
vrc_top-eco1,timed_endpoints,74040
vrc_top-eco1,wire_length_um,619831
vrc_top_1100,bench_dense_end_ns,10627
vrc_top_1100,bench_dense_start_ns,6653
vrc_top_1100,bench_lanes,3
vrc_top_1100,bench_tile_cycles,4867
vrc_top_1100,bench_tile_samples,50601
vrc_top_1100,cell_area_um2,5367.92
vrc_top_1100,core_area_um2,26387.9
vrc_top_1100,die_area_um2,150324
vrc_top_1100,excepted_endpoints,2780
vrc_top_1100,exceptions,38
vrc_top_1100,hold_slack_ns,0.008339
vrc_top_1100,max_delays_ns,19.999
vrc_top_1100,period_ns,0.909
vrc_top_1100,power_mw,315.351
vrc_top_1100,setup_slack_ns,0.022916
vrc_top_1100,synth_cells,25789
vrc_top_1100,tile_lane_cycles,14601
vrc_top_1100,timed_endpoints,74036
vrc_top_1100,wire_length_um,643226
vrc_top_1100_spare,bench_dense_end_ns,10627
vrc_top_1100_spare,bench_dense_start_ns,6653
vrc_top_1100_spare,bench_lanes,3
vrc_top_1100_spare,bench_tile_cycles,4867
vrc_top_1100_spare,bench_tile_samples,50601
vrc_top_1100_spare,cell_area_um2,5449.7
vrc_top_1100_spare,core_area_um2,26387.9
vrc_top_1100_spare,die_area_um2,150324
vrc_top_1100_spare,excepted_endpoints,2780
vrc_top_1100_spare,exceptions,38
vrc_top_1100_spare,hold_slack_ns,0.008042
vrc_top_1100_spare,max_delays_ns,19.999
vrc_top_1100_spare,period_ns,0.909
vrc_top_1100_spare,power_mw,316.751
vrc_top_1100_spare,setup_slack_ns,0.010078
vrc_top_1100_spare,synth_cells,25789
vrc_top_1100_spare,tile_lane_cycles,14601
vrc_top_1100_spare,timed_endpoints,74484
vrc_top_1100_spare,wire_length_um,657050
