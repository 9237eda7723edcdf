name,figure,value
seaspray_tile,bench_frame_cycles,39054
seaspray_tile,bench_iteration_cycles,3921
seaspray_tile,bench_lanes,4
seaspray_tile,cell_area_um2,10117
seaspray_tile,core_area_um2,15294.8
seaspray_tile,die_area_um2,15294.8
seaspray_tile,excepted_endpoints,0
seaspray_tile,exceptions,4
seaspray_tile,hold_slack_ns,0.008083
seaspray_tile,period_ns,1
seaspray_tile,power_mw,25.5149
seaspray_tile,setup_slack_ns,0.023314
seaspray_tile,synth_cells,50410
seaspray_tile,timed_endpoints,54550
seaspray_tile,wire_length_um,661893
seaspray_top,bench_frame_cycles,39054
seaspray_top,bench_iteration_cycles,3921
seaspray_top,bench_lanes,4
seaspray_top,cell_area_um2,16459.4
seaspray_top,core_area_um2,644764
seaspray_top,die_area_um2,644764
seaspray_top,frame_lane_cycles,156216
seaspray_top,iteration_lane_cycles,15684
seaspray_top,power_mw,569.188
seaspray_top,synth_cells,48420
