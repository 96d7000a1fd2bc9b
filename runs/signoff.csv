name,figure,value
dupion_bre,bench_lanes,3
dupion_bre,bench_refine_cycles,46177
dupion_bre,cell_area_um2,10588.4
dupion_bre,core_area_um2,34376.1
dupion_bre,die_area_um2,36100.5
dupion_bre,excepted_endpoints,352
dupion_bre,exceptions,18
dupion_bre,hold_slack_ns,0.012785
dupion_bre,max_delays_ns,28.1994
dupion_bre,period_ns,0.941
dupion_bre,power_mw,134.819
dupion_bre,refine_lane_cycles,138531
dupion_bre,setup_slack_ns,0.026285
dupion_bre,synth_cells,52583
dupion_bre,timed_endpoints,58255
dupion_bre,wire_length_um,529561
