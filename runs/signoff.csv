name,figure,value
ire,bench_ingress_gbps,230.45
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
