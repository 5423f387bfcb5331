name,figure,value
moab_mud,bench_latency_cycles_max,175
moab_mud,bench_soft_symbols_per_kcycle,13.714
moab_mud,cell_area_um2,1.75289e+06
moab_mud,core_area_um2,4.00938e+06
moab_mud,die_area_um2,4.1137e+06
moab_mud,excepted_endpoints,15180
moab_mud,exceptions,20
moab_mud,hold_slack_ns,0.022613
moab_mud,max_delays_ns,81.42
moab_mud,period_ns,7.14
moab_mud,power_mw,132.447
moab_mud,setup_slack_ns,0.00724
moab_mud,synth_cells,115527
moab_mud,timed_endpoints,55841
moab_mud,wire_length_um,6.90198e+06
