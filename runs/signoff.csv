name,figure,value
seoul_trk,bench_iteration_cycles,629
seoul_trk,bench_lane_rate,0.9552
seoul_trk,bench_power_from_ns,31252.7
seoul_trk,bench_power_to_ns,31581.7
seoul_trk,bench_update_cycles,48
seoul_trk,cell_area_um2,8317.9
seoul_trk,core_area_um2,194341
seoul_trk,die_area_um2,194891
seoul_trk,excepted_endpoints,5400
seoul_trk,exceptions,16
seoul_trk,hold_slack_ns,0.012522
seoul_trk,max_delays_ns,10.94
seoul_trk,period_ns,0.94
seoul_trk,power_mw,269.551
seoul_trk,setup_slack_ns,0.022489
seoul_trk,synth_cells,40332
seoul_trk,timed_endpoints,45200
seoul_trk,wire_length_um,597608
seoul_trk_1200,bench_iteration_cycles,634
seoul_trk_1200,bench_lane_rate,0.9552
seoul_trk_1200,bench_power_from_ns,28836.7
seoul_trk_1200,bench_power_to_ns,29128.2
seoul_trk_1200,bench_rotation_departure,23934
seoul_trk_1200,bench_update_cycles,53
seoul_trk_1200,cell_area_um2,10477.7
seoul_trk_1200,core_area_um2,194341
seoul_trk_1200,die_area_um2,194891
seoul_trk_1200,excepted_endpoints,5404
seoul_trk_1200,exceptions,16
seoul_trk_1200,hold_slack_ns,0.011833
seoul_trk_1200,max_delays_ns,10.833
seoul_trk_1200,period_ns,0.833
seoul_trk_1200,power_mw,300.445
seoul_trk_1200,setup_slack_ns,0.002553
seoul_trk_1200,synth_cells,46713
seoul_trk_1200,timed_endpoints,56758
seoul_trk_1200,wire_length_um,700814
seoul_trk_eco,bench_iteration_cycles,634
seoul_trk_eco,bench_lane_rate,0.9552
seoul_trk_eco,bench_power_from_ns,31252.7
seoul_trk_eco,bench_power_to_ns,31581.7
seoul_trk_eco,bench_rotation_departure,23934
seoul_trk_eco,bench_update_cycles,53
seoul_trk_eco,cell_area_um2,8721.03
seoul_trk_eco,core_area_um2,194341
seoul_trk_eco,die_area_um2,194891
seoul_trk_eco,excepted_endpoints,5400
seoul_trk_eco,exceptions,16
seoul_trk_eco,hold_slack_ns,0.012916
seoul_trk_eco,max_delays_ns,10.94
seoul_trk_eco,period_ns,0.94
seoul_trk_eco,power_mw,269.402
seoul_trk_eco,setup_slack_ns,0.023996
seoul_trk_eco,synth_cells,41726
seoul_trk_eco,timed_endpoints,46250
seoul_trk_eco,wire_length_um,639472
seoul_trk_vt,bench_iteration_cycles,634
seoul_trk_vt,bench_lane_rate,0.9552
seoul_trk_vt,bench_power_from_ns,31252.7
seoul_trk_vt,bench_power_to_ns,31581.7
seoul_trk_vt,bench_rotation_departure,23934
seoul_trk_vt,bench_update_cycles,53
seoul_trk_vt,cell_area_um2,8671.56
seoul_trk_vt,cell_leakage_per_cell_nw,0.798362
seoul_trk_vt,core_area_um2,194341
seoul_trk_vt,die_area_um2,194891
seoul_trk_vt,excepted_endpoints,5404
seoul_trk_vt,exceptions,16
seoul_trk_vt,hold_slack_ns,0.01216
seoul_trk_vt,max_delays_ns,10.94
seoul_trk_vt,period_ns,0.94
seoul_trk_vt,power_mw,269.426
seoul_trk_vt,setup_slack_ns,0.033977
seoul_trk_vt,synth_cells,41629
seoul_trk_vt,timed_endpoints,46302
seoul_trk_vt,wire_length_um,636449
trk_cam,bench_iteration_cycles,629
trk_cam,bench_lane_rate,0.9552
trk_cam,bench_power_from_ns,31252.7
trk_cam,bench_power_to_ns,31581.7
trk_cam,bench_update_cycles,48
trk_cam,cell_area_um2,6518.73
trk_cam,core_area_um2,16608.6
trk_cam,die_area_um2,32564.5
trk_cam,excepted_endpoints,376
trk_cam,exceptions,8
trk_cam,hold_slack_ns,0.002223
trk_cam,max_delays_ns,10.94
trk_cam,period_ns,0.94
trk_cam,power_mw,64.1506
trk_cam,setup_slack_ns,0.023584
trk_cam,synth_cells,38984
trk_cam,timed_endpoints,29246
trk_cam,wire_length_um,320218
trk_cam_1200,bench_iteration_cycles,634
trk_cam_1200,bench_lane_rate,0.9552
trk_cam_1200,bench_power_from_ns,28836.7
trk_cam_1200,bench_power_to_ns,29128.2
trk_cam_1200,bench_rotation_departure,23934
trk_cam_1200,bench_update_cycles,53
trk_cam_1200,cell_area_um2,6691.18
trk_cam_1200,core_area_um2,16720.5
trk_cam_1200,die_area_um2,32781.3
trk_cam_1200,excepted_endpoints,376
trk_cam_1200,exceptions,8
trk_cam_1200,hold_slack_ns,0.007294
trk_cam_1200,max_delays_ns,10.833
trk_cam_1200,period_ns,0.833
trk_cam_1200,power_mw,70.6622
trk_cam_1200,setup_slack_ns,0.02053
trk_cam_1200,synth_cells,40591
trk_cam_1200,timed_endpoints,29246
trk_cam_1200,wire_length_um,329220
