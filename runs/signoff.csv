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
dupion_bre_eco,bench_lanes,3
dupion_bre_eco,bench_refine_cycles,46177
dupion_bre_eco,cell_area_um2,10156.9
dupion_bre_eco,core_area_um2,34152.2
dupion_bre_eco,die_area_um2,35869.1
dupion_bre_eco,excepted_endpoints,352
dupion_bre_eco,exceptions,18
dupion_bre_eco,hold_slack_ns,0.008319
dupion_bre_eco,logic_power_mw,15.8345
dupion_bre_eco,max_delays_ns,28.1994
dupion_bre_eco,period_ns,0.941
dupion_bre_eco,power_mw,75.7219
dupion_bre_eco,refine_energy_uj,3.29031
dupion_bre_eco,refine_lane_cycles,138531
dupion_bre_eco,setup_slack_ns,0.047861
dupion_bre_eco,synth_cells,52349
dupion_bre_eco,timed_endpoints,58487
dupion_bre_eco,wire_length_um,556675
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
dupion_bre_l4_eco,bench_lanes,4
dupion_bre_l4_eco,bench_refine_cycles,33674
dupion_bre_l4_eco,cell_area_um2,11698.5
dupion_bre_l4_eco,core_area_um2,36447.7
dupion_bre_l4_eco,die_area_um2,38220.6
dupion_bre_l4_eco,excepted_endpoints,352
dupion_bre_l4_eco,exceptions,18
dupion_bre_l4_eco,hold_slack_ns,0.008808
dupion_bre_l4_eco,logic_power_mw,17.0439
dupion_bre_l4_eco,max_delays_ns,28.1994
dupion_bre_l4_eco,period_ns,0.941
dupion_bre_l4_eco,power_mw,76.7987
dupion_bre_l4_eco,refine_energy_uj,2.43354
dupion_bre_l4_eco,refine_lane_cycles,134696
dupion_bre_l4_eco,setup_slack_ns,0.063361
dupion_bre_l4_eco,synth_cells,59107
dupion_bre_l4_eco,timed_endpoints,66085
dupion_bre_l4_eco,wire_length_um,618177
