name,figure,value
diopside,bench_cmac_per_cycle,0.5
diopside,cell_area_um2,740752
diopside,core_area_um2,2.6645e+06
diopside,die_area_um2,2.91918e+06
diopside,excepted_endpoints,1266
diopside,exceptions,15
diopside,hold_slack_ns,0.019021
diopside,max_delays_ns,7.14
diopside,period_ns,7.14
diopside,power_mw,123.212
diopside,setup_slack_ns,0.211932
diopside,synth_cells,29054
diopside,timed_endpoints,30594
diopside,wire_length_um,2.79038e+06
