name,figure,value
fringe_tracker,bench_frame_cycles,15360
fringe_tracker,bench_lanes,2
fringe_tracker,bench_latency_cycles,15462
fringe_tracker,bench_sustained_from_ns,493548
fringe_tracker,bench_sustained_to_ns,749471
fringe_tracker,cell_area_um2,959814
fringe_tracker,core_area_um2,2.46972e+06
fringe_tracker,die_area_um2,2.4902e+06
fringe_tracker,excepted_endpoints,3217
fringe_tracker,exceptions,23
fringe_tracker,hold_slack_ns,0.112121
fringe_tracker,latency_tail_cycles,102
fringe_tracker,max_delays_ns,93.333
fringe_tracker,period_ns,8.333
fringe_tracker,power_mw,73.6189
fringe_tracker,setup_slack_ns,0.700815
fringe_tracker,sustained_frame_lane_cycles,30720
fringe_tracker,synth_cells,42006
fringe_tracker,timed_endpoints,51112
fringe_tracker,wire_length_um,3.24139e+06
fringe_tracker_eco1,bench_frame_cycles,15360
fringe_tracker_eco1,bench_lanes,2
fringe_tracker_eco1,bench_latency_cycles,15462
fringe_tracker_eco1,bench_sustained_from_ns,493548
fringe_tracker_eco1,bench_sustained_to_ns,749471
fringe_tracker_eco1,cell_area_um2,959814
fringe_tracker_eco1,core_area_um2,2.46972e+06
fringe_tracker_eco1,die_area_um2,2.4902e+06
fringe_tracker_eco1,excepted_endpoints,3217
fringe_tracker_eco1,exceptions,23
fringe_tracker_eco1,hold_slack_ns,0.112121
fringe_tracker_eco1,latency_tail_cycles,102
fringe_tracker_eco1,max_delays_ns,93.333
fringe_tracker_eco1,period_ns,8.333
fringe_tracker_eco1,power_mw,73.6205
fringe_tracker_eco1,setup_slack_ns,0.700815
fringe_tracker_eco1,sustained_frame_lane_cycles,30720
fringe_tracker_eco1,synth_cells,42013
fringe_tracker_eco1,timed_endpoints,51112
fringe_tracker_eco1,wire_length_um,3.24333e+06
fringe_tracker_l4,bench_frame_cycles,7680
fringe_tracker_l4,bench_lanes,4
fringe_tracker_l4,bench_latency_cycles,7788
fringe_tracker_l4,bench_sustained_from_ns,429551
fringe_tracker_l4,bench_sustained_to_ns,557479
fringe_tracker_l4,cell_area_um2,1.16642e+06
fringe_tracker_l4,core_area_um2,2.79507e+06
fringe_tracker_l4,die_area_um2,2.81686e+06
fringe_tracker_l4,excepted_endpoints,3565
fringe_tracker_l4,exceptions,23
fringe_tracker_l4,hold_slack_ns,0.110748
fringe_tracker_l4,latency_tail_cycles,108
fringe_tracker_l4,max_delays_ns,93.333
fringe_tracker_l4,period_ns,8.333
fringe_tracker_l4,power_mw,97.5217
fringe_tracker_l4,setup_slack_ns,0.323006
fringe_tracker_l4,sustained_frame_lane_cycles,30720
fringe_tracker_l4,synth_cells,54800
fringe_tracker_l4,timed_endpoints,58198
fringe_tracker_l4,wire_length_um,4.3201e+06
fringe_tracker_l4a,bench_frame_cycles,7680
fringe_tracker_l4a,bench_lanes,4
fringe_tracker_l4a,bench_latency_cycles,7797
fringe_tracker_l4a,bench_sustained_from_ns,429551
fringe_tracker_l4a,bench_sustained_to_ns,557479
fringe_tracker_l4a,cell_area_um2,1.04961e+06
fringe_tracker_l4a,core_area_um2,2.58463e+06
fringe_tracker_l4a,die_area_um2,2.60558e+06
fringe_tracker_l4a,excepted_endpoints,3361
fringe_tracker_l4a,exceptions,23
fringe_tracker_l4a,hold_slack_ns,0.111661
fringe_tracker_l4a,latency_tail_cycles,117
fringe_tracker_l4a,max_delays_ns,93.333
fringe_tracker_l4a,period_ns,8.333
fringe_tracker_l4a,power_mw,95.1804
fringe_tracker_l4a,setup_slack_ns,0.317672
fringe_tracker_l4a,sustained_frame_lane_cycles,30720
fringe_tracker_l4a,synth_cells,45712
fringe_tracker_l4a,timed_endpoints,54277
fringe_tracker_l4a,wire_length_um,3.7921e+06
