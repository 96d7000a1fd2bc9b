name,figure,value
dupion_bre,bench_lanes,3
dupion_bre,bench_refine_cycles,46180
dupion_bre,cell_area_um2,10353.2
dupion_bre,core_area_um2,34152.2
dupion_bre,die_area_um2,35869.1
dupion_bre,excepted_endpoints,787
dupion_bre,exceptions,14
dupion_bre,hold_slack_ns,0.004585
dupion_bre,logic_power_mw,16.3387
dupion_bre,max_delays_ns,28.7584
dupion_bre,period_ns,0.941
dupion_bre,power_mw,76.32
dupion_bre,refine_energy_uj,3.31651
dupion_bre,refine_lane_cycles,138540
dupion_bre,setup_slack_ns,0.096922
dupion_bre,synth_cells,53025
dupion_bre,timed_endpoints,72708
dupion_bre,wire_length_um,560254
dupion_bre_1200,bench_lanes,3
dupion_bre_1200,bench_refine_cycles,46180
dupion_bre_1200,cell_area_um2,10353.2
dupion_bre_1200,core_area_um2,34152.2
dupion_bre_1200,die_area_um2,35869.1
dupion_bre_1200,excepted_endpoints,787
dupion_bre_1200,exceptions,14
dupion_bre_1200,hold_slack_ns,0.004585
dupion_bre_1200,logic_power_mw,18.24
dupion_bre_1200,max_delays_ns,28.4992
dupion_bre_1200,period_ns,0.833
dupion_bre_1200,power_mw,78.4829
dupion_bre_1200,refine_lane_cycles,138540
dupion_bre_1200,setup_slack_ns,0.030912
dupion_bre_1200,synth_cells,53025
dupion_bre_1200,timed_endpoints,72708
dupion_bre_1200,wire_length_um,560254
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
dupion_bre_l4,bench_refine_cycles,33677
dupion_bre_l4,cell_area_um2,11839.9
dupion_bre_l4,core_area_um2,36447.7
dupion_bre_l4,die_area_um2,38220.6
dupion_bre_l4,excepted_endpoints,787
dupion_bre_l4,exceptions,14
dupion_bre_l4,hold_slack_ns,0.010835
dupion_bre_l4,logic_power_mw,17.1647
dupion_bre_l4,max_delays_ns,28.7584
dupion_bre_l4,period_ns,0.941
dupion_bre_l4,power_mw,77.0289
dupion_bre_l4,refine_energy_uj,2.44105
dupion_bre_l4,refine_lane_cycles,134708
dupion_bre_l4,setup_slack_ns,0.074574
dupion_bre_l4,synth_cells,59131
dupion_bre_l4,timed_endpoints,82216
dupion_bre_l4,wire_length_um,626562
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
