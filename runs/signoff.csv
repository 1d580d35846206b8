name,figure,value
srad_iter,bench_lanes,1
srad_iter,bench_plane_stall_cycles,38
srad_iter,bench_voxels_per_cycle,0.996
srad_iter,bench_window_end_ns,46502
srad_iter,bench_window_start_ns,21821
srad_iter,cell_area_um2,3819.65
srad_iter,core_area_um2,13966.9
srad_iter,die_area_um2,14099.6
srad_iter,excepted_endpoints,0
srad_iter,exceptions,2
srad_iter,hold_slack_ns,0.007888
srad_iter,period_ns,1
srad_iter,power_mw,27.7433
srad_iter,setup_slack_ns,0.093153
srad_iter,synth_cells,18241
srad_iter,timed_endpoints,24454
srad_iter,wire_length_um,121699
srad_iter_x2,bench_lanes,2
srad_iter_x2,bench_plane_stall_cycles,22
srad_iter_x2,bench_voxels_per_cycle,1.96
srad_iter_x2,bench_window_end_ns,24310
srad_iter_x2,bench_window_start_ns,11773
srad_iter_x2,cell_area_um2,5413.19
srad_iter_x2,core_area_um2,16417.4
srad_iter_x2,die_area_um2,16560.9
srad_iter_x2,excepted_endpoints,0
srad_iter_x2,exceptions,2
srad_iter_x2,hold_slack_ns,0.009415
srad_iter_x2,period_ns,1
srad_iter_x2,power_mw,36.5642
srad_iter_x2,setup_slack_ns,0.100489
srad_iter_x2,synth_cells,26553
srad_iter_x2,timed_endpoints,30092
srad_iter_x2,wire_length_um,175059
srad_iter_x2_fast,bench_lanes,2
srad_iter_x2_fast,bench_plane_stall_cycles,22
srad_iter_x2_fast,bench_voxels_per_cycle,1.96
srad_iter_x2_fast,bench_window_end_ns,22183.2
srad_iter_x2_fast,bench_window_start_ns,10787.1
srad_iter_x2_fast,cell_area_um2,5470.56
srad_iter_x2_fast,core_area_um2,16632.5
srad_iter_x2_fast,die_area_um2,16776.9
srad_iter_x2_fast,excepted_endpoints,0
srad_iter_x2_fast,exceptions,2
srad_iter_x2_fast,hold_slack_ns,0.010095
srad_iter_x2_fast,period_ns,0.909
srad_iter_x2_fast,power_mw,39.5079
srad_iter_x2_fast,setup_slack_ns,0.046547
srad_iter_x2_fast,synth_cells,26751
srad_iter_x2_fast,timed_endpoints,30220
srad_iter_x2_fast,wire_length_um,179229
srad_top,bench_lanes,1
srad_top,bench_plane_stall_cycles,38
srad_top,bench_voxels_per_cycle,0.996
srad_top,bench_window_end_ns,46502
srad_top,bench_window_start_ns,21821
srad_top,cell_area_um2,2586.62
srad_top,core_area_um2,107086
srad_top,die_area_um2,108504
srad_top,excepted_endpoints,598
srad_top,exceptions,18
srad_top,hold_slack_ns,0.015168
srad_top,max_delays_ns,1
srad_top,period_ns,1
srad_top,power_mw,121.666
srad_top,setup_slack_ns,0.085447
srad_top,sustained_rate_ratio,1.05825
srad_top,synth_cells,10039
srad_top,timed_endpoints,13831
srad_top,wire_length_um,126495
srad_top_eco1,bench_lanes,1
srad_top_eco1,bench_plane_stall_cycles,38
srad_top_eco1,bench_voxels_per_cycle,0.996
srad_top_eco1,bench_window_end_ns,46502
srad_top_eco1,bench_window_start_ns,21821
srad_top_eco1,cell_area_um2,2528.46
srad_top_eco1,core_area_um2,107086
srad_top_eco1,die_area_um2,108504
srad_top_eco1,excepted_endpoints,582
srad_top_eco1,exceptions,18
srad_top_eco1,hold_slack_ns,0.015859
srad_top_eco1,max_delays_ns,1
srad_top_eco1,period_ns,1
srad_top_eco1,power_mw,121.599
srad_top_eco1,setup_slack_ns,0.1277
srad_top_eco1,sustained_rate_ratio,1.05825
srad_top_eco1,synth_cells,10015
srad_top_eco1,timed_endpoints,13647
srad_top_eco1,wire_length_um,125690
srad_top_x2,bench_lanes,2
srad_top_x2,bench_plane_stall_cycles,22
srad_top_x2,bench_voxels_per_cycle,1.96
srad_top_x2,bench_window_end_ns,24310
srad_top_x2,bench_window_start_ns,11773
srad_top_x2,cell_area_um2,2606.16
srad_top_x2,core_area_um2,122444
srad_top_x2,die_area_um2,123960
srad_top_x2,excepted_endpoints,598
srad_top_x2,exceptions,18
srad_top_x2,hold_slack_ns,0.014812
srad_top_x2,max_delays_ns,1
srad_top_x2,period_ns,1
srad_top_x2,power_mw,157.679
srad_top_x2,setup_slack_ns,0.07483
srad_top_x2,sustained_rate_ratio,1.1025
srad_top_x2,synth_cells,10323
srad_top_x2,timed_endpoints,14119
srad_top_x2,wire_length_um,135800
srad_top_x2_eco1,bench_lanes,2
srad_top_x2_eco1,bench_plane_stall_cycles,22
srad_top_x2_eco1,bench_voxels_per_cycle,1.96
srad_top_x2_eco1,bench_window_end_ns,24310
srad_top_x2_eco1,bench_window_start_ns,11773
srad_top_x2_eco1,cell_area_um2,2574.3
srad_top_x2_eco1,core_area_um2,122444
srad_top_x2_eco1,die_area_um2,123960
srad_top_x2_eco1,excepted_endpoints,582
srad_top_x2_eco1,exceptions,18
srad_top_x2_eco1,hold_slack_ns,0.014843
srad_top_x2_eco1,max_delays_ns,1
srad_top_x2_eco1,period_ns,1
srad_top_x2_eco1,power_mw,157.692
srad_top_x2_eco1,setup_slack_ns,0.08352
srad_top_x2_eco1,sustained_rate_ratio,1.1025
srad_top_x2_eco1,synth_cells,10392
srad_top_x2_eco1,timed_endpoints,13935
srad_top_x2_eco1,wire_length_um,137093
srad_top_x2_fast,bench_lanes,2
srad_top_x2_fast,bench_plane_stall_cycles,22
srad_top_x2_fast,bench_voxels_per_cycle,1.96
srad_top_x2_fast,bench_window_end_ns,22183.2
srad_top_x2_fast,bench_window_start_ns,10787.1
srad_top_x2_fast,cell_area_um2,2766.37
srad_top_x2_fast,core_area_um2,123960
srad_top_x2_fast,die_area_um2,125486
srad_top_x2_fast,excepted_endpoints,598
srad_top_x2_fast,exceptions,18
srad_top_x2_fast,hold_slack_ns,0.014983
srad_top_x2_fast,max_delays_ns,0.909
srad_top_x2_fast,period_ns,0.909
srad_top_x2_fast,power_mw,170.376
srad_top_x2_fast,setup_slack_ns,0.072976
srad_top_x2_fast,sustained_rate_ratio,1.1025
srad_top_x2_fast,synth_cells,10619
srad_top_x2_fast,timed_endpoints,14235
srad_top_x2_fast,wire_length_um,143062
srad_top_x2_fast_eco2,bench_lanes,2
srad_top_x2_fast_eco2,bench_plane_stall_cycles,22
srad_top_x2_fast_eco2,bench_voxels_per_cycle,1.96
srad_top_x2_fast_eco2,bench_window_end_ns,22183.2
srad_top_x2_fast_eco2,bench_window_start_ns,10787.1
srad_top_x2_fast_eco2,cell_area_um2,2712.29
srad_top_x2_fast_eco2,core_area_um2,123960
srad_top_x2_fast_eco2,die_area_um2,125486
srad_top_x2_fast_eco2,excepted_endpoints,582
srad_top_x2_fast_eco2,exceptions,18
srad_top_x2_fast_eco2,hold_slack_ns,0.014894
srad_top_x2_fast_eco2,max_delays_ns,0.909
srad_top_x2_fast_eco2,period_ns,0.909
srad_top_x2_fast_eco2,power_mw,170.465
srad_top_x2_fast_eco2,setup_slack_ns,0.062737
srad_top_x2_fast_eco2,sustained_rate_ratio,1.1025
srad_top_x2_fast_eco2,synth_cells,10447
srad_top_x2_fast_eco2,timed_endpoints,14051
srad_top_x2_fast_eco2,wire_length_um,145537
