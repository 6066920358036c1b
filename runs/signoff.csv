name,figure,value
columbine_dcr,bench_pass_cycles,4112
columbine_dcr,cell_area_um2,636748
columbine_dcr,core_area_um2,5.56115e+06
columbine_dcr,die_area_um2,5.7518e+06
columbine_dcr,excepted_endpoints,88
columbine_dcr,exceptions,12
columbine_dcr,hold_slack_ns,0.064239
columbine_dcr,max_delays_ns,22.8
columbine_dcr,period_ns,12.82
columbine_dcr,power_mw,81.8451
columbine_dcr,setup_slack_ns,0
columbine_dcr,synth_cells,55045
columbine_dcr,timed_endpoints,47915
columbine_dcr,wire_length_um,2.91076e+06
