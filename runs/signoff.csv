name,figure,value
dupion_bre,bench_lanes,3
dupion_bre,bench_refine_cycles,46177
dupion_bre,cell_area_um2,10080.1
dupion_bre,core_area_um2,34152.2
dupion_bre,die_area_um2,35869.1
dupion_bre,excepted_endpoints,352
dupion_bre,exceptions,18
dupion_bre,hold_slack_ns,0.010454
dupion_bre,logic_power_mw,15.2273
dupion_bre,max_delays_ns,28.1994
dupion_bre,period_ns,0.941
dupion_bre,power_mw,75.1162
dupion_bre,refine_lane_cycles,138531
dupion_bre,setup_slack_ns,0.051423
dupion_bre,synth_cells,49740
dupion_bre,timed_endpoints,58487
dupion_bre,wire_length_um,543366
