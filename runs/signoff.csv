name,figure,value
camas_delivery,bench_cycles,6800
camas_delivery,cell_area_um2,5110.45
camas_delivery,core_area_um2,12732
camas_delivery,die_area_um2,13226.7
camas_delivery,excepted_endpoints,994
camas_delivery,exceptions,20
camas_delivery,hold_slack_ns,0.002734
camas_delivery,max_delays_ns,1.111
camas_delivery,period_ns,1.111
camas_delivery,power_mw,25.3859
camas_delivery,setup_slack_ns,0.002658
camas_delivery,synth_cells,22385
camas_delivery,timed_endpoints,30832
camas_delivery,wire_length_um,212346
camas_delivery_eco1,bench_cycles,6800
camas_delivery_eco1,cell_area_um2,5114.2
camas_delivery_eco1,core_area_um2,12732
camas_delivery_eco1,die_area_um2,13226.7
camas_delivery_eco1,eco_cells,33
camas_delivery_eco1,excepted_endpoints,994
camas_delivery_eco1,exceptions,20
camas_delivery_eco1,hold_slack_ns,0.002659
camas_delivery_eco1,max_delays_ns,1.111
camas_delivery_eco1,period_ns,1.111
camas_delivery_eco1,power_mw,25.4675
camas_delivery_eco1,setup_slack_ns,-0.01732
camas_delivery_eco1,synth_cells,22110
camas_delivery_eco1,timed_endpoints,30836
camas_delivery_eco1,wire_length_um,212647
camas_delivery_eco2,bench_cycles,6890
camas_delivery_eco2,cell_area_um2,5042.22
camas_delivery_eco2,core_area_um2,12732
camas_delivery_eco2,die_area_um2,13226.7
camas_delivery_eco2,eco_cells,52
camas_delivery_eco2,excepted_endpoints,998
camas_delivery_eco2,exceptions,20
camas_delivery_eco2,hold_slack_ns,-0.011486
camas_delivery_eco2,max_delays_ns,1.111
camas_delivery_eco2,period_ns,1.111
camas_delivery_eco2,power_mw,25.5223
camas_delivery_eco2,setup_slack_ns,-0.025599
camas_delivery_eco2,synth_cells,22167
camas_delivery_eco2,timed_endpoints,30844
camas_delivery_eco2,wire_length_um,207035
camas_evs,bench_cycles,10070
camas_evs,bench_delivery_mevents_per_s,900.1
camas_evs,bench_enqueue_mevents_per_s,900.1
camas_evs,bench_window_end_ns,11006.7
camas_evs,bench_window_start_ns,9895.7
camas_evs,cell_area_um2,924.43
camas_evs,core_area_um2,104161
camas_evs,die_area_um2,106066
camas_evs,excepted_endpoints,250
camas_evs,exceptions,24
camas_evs,hold_slack_ns,0.01319
camas_evs,max_delays_ns,1.111
camas_evs,period_ns,1.111
camas_evs,power_mw,74.7571
camas_evs,setup_slack_ns,0.050135
camas_evs,synth_cells,2759
camas_evs,timed_endpoints,5420
camas_evs,wire_length_um,263232
camas_slice,bench_cycles,11007
camas_slice,bench_delivery_mevents_per_s,897.4
camas_slice,bench_enqueue_mevents_per_s,900.1
camas_slice,bench_window_end_ns,10877.2
camas_slice,bench_window_start_ns,9766.25
camas_slice,cell_area_um2,7667.83
camas_slice,core_area_um2,16891.2
camas_slice,die_area_um2,17459.6
camas_slice,excepted_endpoints,8198
camas_slice,exceptions,20
camas_slice,hold_slack_ns,0.002587
camas_slice,max_delays_ns,1.111
camas_slice,period_ns,1.111
camas_slice,power_mw,11.9231
camas_slice,setup_slack_ns,-0.000391
camas_slice,synth_cells,55083
camas_slice,timed_endpoints,24586
camas_slice,wire_length_um,470622
