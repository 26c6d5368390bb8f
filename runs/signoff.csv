name,figure,value
ire,bench_ingress_gbps,230.42
ire,bench_partial_latency_cycles,9
ire,cell_area_um2,6136.36
ire,core_area_um2,20403.6
ire,die_area_um2,21667
ire,excepted_endpoints,516
ire,exceptions,22
ire,hold_slack_ns,0.009139
ire,max_delays_ns,16.063
ire,period_ns,1.111
ire,power_mw,186.162
ire,setup_slack_ns,0.065993
ire,synth_cells,32579
ire,timed_endpoints,34944
ire,wire_length_um,346055
ire_1g,bench_ingress_gbps,230.42
ire_1g,bench_partial_latency_cycles,9
ire_1g,cell_area_um2,6170.36
ire_1g,core_area_um2,20403.6
ire_1g,die_area_um2,21667
ire_1g,excepted_endpoints,544
ire_1g,exceptions,22
ire_1g,hold_slack_ns,0.008982
ire_1g,max_delays_ns,15.952
ire_1g,period_ns,1
ire_1g,power_mw,205.907
ire_1g,setup_slack_ns,0.061094
ire_1g,synth_cells,32888
ire_1g,timed_endpoints,34972
ire_1g,wire_length_um,350376
ire_1g_eco2,bench_ingress_gbps,230.42
ire_1g_eco2,bench_partial_latency_cycles,9
ire_1g_eco2,cell_area_um2,6170.36
ire_1g_eco2,core_area_um2,20403.6
ire_1g_eco2,die_area_um2,21667
ire_1g_eco2,excepted_endpoints,560
ire_1g_eco2,exceptions,22
ire_1g_eco2,hold_slack_ns,0.008982
ire_1g_eco2,max_delays_ns,15.952
ire_1g_eco2,period_ns,1
ire_1g_eco2,power_mw,205.908
ire_1g_eco2,setup_slack_ns,0.061081
ire_1g_eco2,synth_cells,33228
ire_1g_eco2,timed_endpoints,34988
ire_1g_eco2,wire_length_um,350778
ire_1g_lp,bench_ingress_gbps,230.42
ire_1g_lp,bench_partial_latency_cycles,9
ire_1g_lp,cell_area_um2,6192.59
ire_1g_lp,core_area_um2,20403.6
ire_1g_lp,die_area_um2,21667
ire_1g_lp,excepted_endpoints,560
ire_1g_lp,exceptions,22
ire_1g_lp,hold_slack_ns,0.009442
ire_1g_lp,max_delays_ns,15.952
ire_1g_lp,period_ns,1
ire_1g_lp,power_mw,117.077
ire_1g_lp,setup_slack_ns,0.019414
ire_1g_lp,synth_cells,33788
ire_1g_lp,timed_endpoints,35070
ire_1g_lp,wire_length_um,347921
ire_1g_order,bench_ingress_gbps,230.42
ire_1g_order,bench_partial_latency_cycles,9
ire_1g_order,cell_area_um2,6315.91
ire_1g_order,core_area_um2,20403.6
ire_1g_order,die_area_um2,21667
ire_1g_order,excepted_endpoints,588
ire_1g_order,exceptions,22
ire_1g_order,hold_slack_ns,0.009399
ire_1g_order,max_delays_ns,15.952
ire_1g_order,period_ns,1
ire_1g_order,power_mw,117.668
ire_1g_order,setup_slack_ns,0.018758
ire_1g_order,synth_cells,34097
ire_1g_order,timed_endpoints,35570
ire_1g_order,wire_length_um,356567
ire_eco1,bench_ingress_gbps,230.42
ire_eco1,bench_partial_latency_cycles,9
ire_eco1,cell_area_um2,6148.15
ire_eco1,core_area_um2,20403.6
ire_eco1,die_area_um2,21667
ire_eco1,excepted_endpoints,544
ire_eco1,exceptions,22
ire_eco1,hold_slack_ns,0.009138
ire_eco1,max_delays_ns,16.063
ire_eco1,period_ns,1.111
ire_eco1,power_mw,186.177
ire_eco1,setup_slack_ns,0.065993
ire_eco1,synth_cells,32384
ire_eco1,timed_endpoints,34972
ire_eco1,wire_length_um,347683
ire_lanes4,bench_ingress_gbps,115.23
ire_lanes4,bench_partial_latency_cycles,11
ire_lanes4,cell_area_um2,4869.44
ire_lanes4,core_area_um2,18373.1
ire_lanes4,die_area_um2,19573.1
ire_lanes4,excepted_endpoints,560
ire_lanes4,exceptions,22
ire_lanes4,hold_slack_ns,0.009537
ire_lanes4,max_delays_ns,16.063
ire_lanes4,period_ns,1.111
ire_lanes4,power_mw,90.7947
ire_lanes4,setup_slack_ns,0.022969
ire_lanes4,synth_cells,24539
ire_lanes4,timed_endpoints,32134
ire_lanes4,wire_length_um,291983
ire_lanes4_order,bench_ingress_gbps,115.23
ire_lanes4_order,bench_partial_latency_cycles,11
ire_lanes4_order,cell_area_um2,5012.09
ire_lanes4_order,core_area_um2,18373.1
ire_lanes4_order,die_area_um2,19573.1
ire_lanes4_order,excepted_endpoints,588
ire_lanes4_order,exceptions,22
ire_lanes4_order,hold_slack_ns,0.009237
ire_lanes4_order,max_delays_ns,16.063
ire_lanes4_order,period_ns,1.111
ire_lanes4_order,power_mw,91.0987
ire_lanes4_order,setup_slack_ns,0.023573
ire_lanes4_order,synth_cells,24977
ire_lanes4_order,timed_endpoints,32634
ire_lanes4_order,wire_length_um,290888
ire_order,bench_ingress_gbps,230.42
ire_order,bench_partial_latency_cycles,9
ire_order,cell_area_um2,6172.38
ire_order,core_area_um2,20403.6
ire_order,die_area_um2,21667
ire_order,excepted_endpoints,572
ire_order,exceptions,22
ire_order,hold_slack_ns,0.00866
ire_order,max_delays_ns,16.063
ire_order,period_ns,1.111
ire_order,power_mw,185.97
ire_order,setup_slack_ns,0.045109
ire_order,synth_cells,33076
ire_order,timed_endpoints,35472
ire_order,wire_length_um,345859
