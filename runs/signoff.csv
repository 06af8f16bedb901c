name,figure,value
rxfe_antenna,bench_grid_cycles_per_sample,13.9881
rxfe_antenna,bench_iq_cycles_per_sample,7.6497
rxfe_antenna,cell_area_um2,983944
rxfe_antenna,core_area_um2,1.94533e+06
rxfe_antenna,die_area_um2,2.0068e+06
rxfe_antenna,excepted_endpoints,0
rxfe_antenna,exceptions,5
rxfe_antenna,hold_slack_ns,0.034235
rxfe_antenna,period_ns,8.51
rxfe_antenna,power_mw,27.6339
rxfe_antenna,setup_slack_ns,0.043863
rxfe_antenna,synth_cells,91431
rxfe_antenna,timed_endpoints,72047
rxfe_antenna,wire_length_um,2.4754e+06
rxfe_top,bench_grid_cycles_per_sample,13.9881
rxfe_top,bench_iq_cycles_per_sample,7.6497
rxfe_top,cell_area_um2,385074
rxfe_top,core_area_um2,9.8457e+06
rxfe_top,die_area_um2,1.08832e+07
rxfe_top,excepted_endpoints,6012
rxfe_top,exceptions,12
rxfe_top,hold_slack_ns,0.050758
rxfe_top,max_delays_ns,8.5
rxfe_top,period_ns,8.51
rxfe_top,power_mw,120.465
rxfe_top,setup_slack_ns,0.013003
rxfe_top,synth_cells,13383
rxfe_top,timed_endpoints,27578
rxfe_top,wire_length_um,2.39453e+06
rxfe_top_eco,bench_grid_cycles_per_sample,13.9881
rxfe_top_eco,bench_iq_cycles_per_sample,7.6497
rxfe_top_eco,cell_area_um2,380750
rxfe_top_eco,core_area_um2,9.8457e+06
rxfe_top_eco,die_area_um2,1.08832e+07
rxfe_top_eco,excepted_endpoints,5920
rxfe_top_eco,exceptions,11
rxfe_top_eco,hold_slack_ns,0.038632
rxfe_top_eco,max_delays_ns,8.5
rxfe_top_eco,period_ns,8.51
rxfe_top_eco,power_mw,119.476
rxfe_top_eco,setup_slack_ns,0.072343
rxfe_top_eco,synth_cells,13481
rxfe_top_eco,timed_endpoints,30117
rxfe_top_eco,wire_length_um,2.35636e+06
