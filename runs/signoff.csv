name,figure,value
dupion_bre,bench_lanes,3
dupion_bre,bench_refine_cycles,46177
dupion_bre,cell_area_um2,10156.9
dupion_bre,core_area_um2,34152.2
dupion_bre,die_area_um2,35869.1
dupion_bre,excepted_endpoints,352
dupion_bre,exceptions,18
dupion_bre,hold_slack_ns,0.007864
dupion_bre,logic_power_mw,15.8342
dupion_bre,max_delays_ns,28.1994
dupion_bre,period_ns,0.941
dupion_bre,power_mw,75.7217
dupion_bre,refine_energy_uj,3.2903
dupion_bre,refine_lane_cycles,138531
dupion_bre,setup_slack_ns,0.120717
dupion_bre,synth_cells,52074
dupion_bre,timed_endpoints,58487
dupion_bre,wire_length_um,555954
dupion_bre_1200,bench_lanes,3
dupion_bre_1200,bench_refine_cycles,46177
dupion_bre_1200,cell_area_um2,10156.9
dupion_bre_1200,core_area_um2,34152.2
dupion_bre_1200,die_area_um2,35869.1
dupion_bre_1200,excepted_endpoints,352
dupion_bre_1200,exceptions,18
dupion_bre_1200,hold_slack_ns,0.007864
dupion_bre_1200,logic_power_mw,17.7284
dupion_bre_1200,max_delays_ns,27.8322
dupion_bre_1200,period_ns,0.833
dupion_bre_1200,power_mw,77.8853
dupion_bre_1200,refine_lane_cycles,138531
dupion_bre_1200,setup_slack_ns,0.012717
dupion_bre_1200,synth_cells,52074
dupion_bre_1200,timed_endpoints,58487
dupion_bre_1200,wire_length_um,555954
dupion_bre_l4,bench_lanes,4
dupion_bre_l4,bench_refine_cycles,33674
dupion_bre_l4,cell_area_um2,11698.5
dupion_bre_l4,core_area_um2,36447.7
dupion_bre_l4,die_area_um2,38220.6
dupion_bre_l4,excepted_endpoints,352
dupion_bre_l4,exceptions,18
dupion_bre_l4,hold_slack_ns,0.008808
dupion_bre_l4,logic_power_mw,17.0431
dupion_bre_l4,max_delays_ns,28.1994
dupion_bre_l4,period_ns,0.941
dupion_bre_l4,power_mw,76.7979
dupion_bre_l4,refine_energy_uj,2.43351
dupion_bre_l4,refine_lane_cycles,134696
dupion_bre_l4,setup_slack_ns,0.083435
dupion_bre_l4,synth_cells,58403
dupion_bre_l4,timed_endpoints,66085
dupion_bre_l4,wire_length_um,617515
