name,figure,value
rxfe_antenna,bench_grid_cycles_per_sample,13.9881
rxfe_antenna,bench_iq_cycles_per_sample,7.6497
rxfe_antenna,cell_area_um2,993761
rxfe_antenna,core_area_um2,1.94533e+06
rxfe_antenna,die_area_um2,2.0068e+06
rxfe_antenna,excepted_endpoints,0
rxfe_antenna,exceptions,6
rxfe_antenna,hold_slack_ns,-0.091816
rxfe_antenna,period_ns,8.51
rxfe_antenna,power_mw,28.5878
rxfe_antenna,setup_slack_ns,-2.48199
rxfe_antenna,synth_cells,91431
rxfe_antenna,timed_endpoints,65063
rxfe_antenna,wire_length_um,2.70559e+06
