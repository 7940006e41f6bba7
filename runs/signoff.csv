name,figure,value
diopside,bench_cmac_per_cycle,0.5
diopside,cell_area_um2,740117
diopside,core_area_um2,2.6645e+06
diopside,die_area_um2,2.91918e+06
diopside,excepted_endpoints,1266
diopside,exceptions,15
diopside,hold_slack_ns,0.029148
diopside,max_delays_ns,7.14
diopside,period_ns,7.14
diopside,power_mw,123.366
diopside,setup_slack_ns,0.254116
diopside,synth_cells,29054
diopside,timed_endpoints,30594
diopside,wire_length_um,2.79092e+06
diopside_eco1,bench_cmac_per_cycle,0.5
diopside_eco1,cell_area_um2,740117
diopside_eco1,core_area_um2,2.6645e+06
diopside_eco1,die_area_um2,2.91918e+06
diopside_eco1,excepted_endpoints,1272
diopside_eco1,exceptions,15
diopside_eco1,hold_slack_ns,0.02915
diopside_eco1,max_delays_ns,7.14
diopside_eco1,period_ns,7.14
diopside_eco1,power_mw,123.381
diopside_eco1,setup_slack_ns,0.252981
diopside_eco1,synth_cells,29063
diopside_eco1,timed_endpoints,30611
diopside_eco1,wire_length_um,2.79201e+06
diopside_f160,bench_cmac_per_cycle,0.5
diopside_f160,cell_area_um2,796665
diopside_f160,core_area_um2,2.6645e+06
diopside_f160,die_area_um2,2.91918e+06
diopside_f160,excepted_endpoints,1282
diopside_f160,exceptions,15
diopside_f160,hold_slack_ns,0.011225
diopside_f160,max_delays_ns,6.25
diopside_f160,period_ns,6.25
diopside_f160,power_mw,152.165
diopside_f160,setup_slack_ns,0.063509
diopside_f160,synth_cells,29321
diopside_f160,timed_endpoints,33844
diopside_f160,wire_length_um,2.90666e+06
