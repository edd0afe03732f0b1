name,figure,value
meq_antenna,bench_sustained_from_ns,6677.5
meq_antenna,bench_sustained_to_ns,28349.5
meq_antenna,bench_symbol_cycles,2
meq_antenna,cell_area_um2,3528.87
meq_antenna,core_area_um2,7978.18
meq_antenna,die_area_um2,7978.18
meq_antenna,excepted_endpoints,38
meq_antenna,exceptions,17
meq_antenna,hold_slack_ns,0.004318
meq_antenna,max_delays_ns,1
meq_antenna,period_ns,1
meq_antenna,power_mw,18.2749
meq_antenna,setup_slack_ns,0.022181
meq_antenna,synth_cells,24521
meq_antenna,timed_endpoints,20070
meq_antenna,wire_length_um,142163
meq_top,bench_sustained_from_ns,6677.5
meq_top,bench_sustained_to_ns,28349.5
meq_top,bench_symbol_cycles,2
meq_top,cell_area_um2,3856.51
meq_top,core_area_um2,46003.4
meq_top,die_area_um2,46080
meq_top,excepted_endpoints,4434
meq_top,exceptions,38
meq_top,hold_slack_ns,0.008664
meq_top,max_delays_ns,3
meq_top,period_ns,1
meq_top,power_mw,112.856
meq_top,setup_slack_ns,0.036573
meq_top,synth_cells,18270
meq_top,timed_endpoints,36234
meq_top,wire_length_um,283463
meq_top_eco,bench_status_clear_ring_cycles,6
meq_top_eco,bench_sustained_from_ns,6677.5
meq_top_eco,bench_sustained_to_ns,28349.5
meq_top_eco,bench_symbol_cycles,2
meq_top_eco,cell_area_um2,3863.12
meq_top_eco,core_area_um2,46003.4
meq_top_eco,die_area_um2,46080
meq_top_eco,excepted_endpoints,4462
meq_top_eco,exceptions,38
meq_top_eco,hold_slack_ns,0.010445
meq_top_eco,max_delays_ns,3
meq_top_eco,period_ns,1
meq_top_eco,power_mw,112.872
meq_top_eco,setup_slack_ns,0.029572
meq_top_eco,synth_cells,17757
meq_top_eco,timed_endpoints,36312
meq_top_eco,wire_length_um,284430
