name,figure,value
moab_mud,bench_latency_cycles_max,175
moab_mud,bench_soft_symbols_per_kcycle,13.714
moab_mud,cell_area_um2,1.80158e+06
moab_mud,core_area_um2,4.00938e+06
moab_mud,die_area_um2,4.1137e+06
moab_mud,excepted_endpoints,15766
moab_mud,exceptions,20
moab_mud,hold_slack_ns,0.050678
moab_mud,max_delays_ns,81.42
moab_mud,period_ns,7.14
moab_mud,power_mw,133.888
moab_mud,setup_slack_ns,0.034878
moab_mud,synth_cells,119092
moab_mud,timed_endpoints,57739
moab_mud,wire_length_um,6.9553e+06
