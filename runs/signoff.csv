name,figure,value
meq_antenna,bench_sustained_from_ns,6677.5
meq_antenna,bench_sustained_to_ns,28349.5
meq_antenna,bench_symbol_cycles,2
meq_antenna,bench_tracking_from_ns,9793.7
meq_antenna,cell_area_um2,3610.68
meq_antenna,core_area_um2,7978.18
meq_antenna,die_area_um2,7978.18
meq_antenna,excepted_endpoints,44
meq_antenna,exceptions,17
meq_antenna,hold_slack_ns,0.005423
meq_antenna,logic_power_mw,9.43103
meq_antenna,max_delays_ns,1
meq_antenna,period_ns,1
meq_antenna,power_mw,15.4182
meq_antenna,setup_slack_ns,0.022663
meq_antenna,synth_cells,24124
meq_antenna,timed_endpoints,20148
meq_antenna,wire_length_um,144159
meq_top,bench_status_clear_ring_cycles,6
meq_top,bench_sustained_from_ns,6677.5
meq_top,bench_sustained_to_ns,28349.5
meq_top,bench_symbol_cycles,2
meq_top,bench_tracking_from_ns,9793.7
meq_top,cell_area_um2,3793.47
meq_top,core_area_um2,46003.4
meq_top,die_area_um2,46080
meq_top,excepted_endpoints,4476
meq_top,exceptions,38
meq_top,hold_slack_ns,0.009237
meq_top,logic_power_mw,7.24736
meq_top,max_delays_ns,3
meq_top,period_ns,1
meq_top,power_mw,89.1033
meq_top,setup_slack_ns,0.044059
meq_top,synth_cells,17505
meq_top,timed_endpoints,36597
meq_top,wire_length_um,285516
