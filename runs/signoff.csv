name,figure,value
diopside,bench_cmac_per_cycle,0.5
diopside,cell_area_um2,740117
diopside,core_area_um2,2.6645e+06
diopside,die_area_um2,2.91918e+06
diopside,excepted_endpoints,1272
diopside,exceptions,15
diopside,hold_slack_ns,0.02915
diopside,max_delays_ns,7.14
diopside,period_ns,7.14
diopside,power_mw,123.381
diopside,setup_slack_ns,0.252981
diopside,synth_cells,29063
diopside,timed_endpoints,30611
diopside,wire_length_um,2.79201e+06
