name,figure,value
trk_cam,bench_iteration_cycles,629
trk_cam,bench_lane_rate,0.9552
trk_cam,bench_power_from_ns,31252.7
trk_cam,bench_power_to_ns,31581.7
trk_cam,bench_update_cycles,48
trk_cam,cell_area_um2,6466.29
trk_cam,core_area_um2,16608.6
trk_cam,die_area_um2,32564.5
trk_cam,excepted_endpoints,376
trk_cam,exceptions,8
trk_cam,hold_slack_ns,0.006841
trk_cam,max_delays_ns,10.94
trk_cam,period_ns,0.94
trk_cam,power_mw,64.1893
trk_cam,setup_slack_ns,0.041634
trk_cam,synth_cells,38903
trk_cam,timed_endpoints,29246
trk_cam,wire_length_um,320483
