name,figure,value
dupion_bre,bench_lanes,3
dupion_bre,bench_refine_cycles,46177
dupion_bre,cell_area_um2,10043
dupion_bre,core_area_um2,34152.2
dupion_bre,die_area_um2,35869.1
dupion_bre,excepted_endpoints,352
dupion_bre,exceptions,18
dupion_bre,hold_slack_ns,0.008147
dupion_bre,logic_power_mw,15.2182
dupion_bre,max_delays_ns,28.1994
dupion_bre,period_ns,0.941
dupion_bre,power_mw,75.1069
dupion_bre,refine_lane_cycles,138531
dupion_bre,setup_slack_ns,0.065761
dupion_bre,synth_cells,49454
dupion_bre,timed_endpoints,58459
dupion_bre,wire_length_um,547937
dupion_bre_eco,bench_lanes,3
dupion_bre_eco,bench_refine_cycles,46177
dupion_bre_eco,cell_area_um2,10060.5
dupion_bre_eco,core_area_um2,34152.2
dupion_bre_eco,die_area_um2,35869.1
dupion_bre_eco,eco_power_mw,75.1238
dupion_bre_eco,excepted_endpoints,352
dupion_bre_eco,exceptions,18
dupion_bre_eco,hold_slack_ns,0.008256
dupion_bre_eco,logic_power_mw,15.2347
dupion_bre_eco,max_delays_ns,28.1994
dupion_bre_eco,period_ns,0.941
dupion_bre_eco,power_mw,75.1238
dupion_bre_eco,refine_lane_cycles,138531
dupion_bre_eco,setup_slack_ns,0.065761
dupion_bre_eco,synth_cells,49403
dupion_bre_eco,timed_endpoints,58487
dupion_bre_eco,wire_length_um,557657
