name,figure,value
columbine_dcr,bench_pass_cycles,4112
columbine_dcr,cell_area_um2,648701
columbine_dcr,core_area_um2,5.56115e+06
columbine_dcr,die_area_um2,5.7518e+06
columbine_dcr,excepted_endpoints,68
columbine_dcr,exceptions,12
columbine_dcr,hold_slack_ns,0.058991
columbine_dcr,max_delays_ns,22.8
columbine_dcr,period_ns,12.82
columbine_dcr,power_mw,119.407
columbine_dcr,setup_slack_ns,0
columbine_dcr,synth_cells,55494
columbine_dcr,timed_endpoints,52302
columbine_dcr,wire_length_um,2.92169e+06
