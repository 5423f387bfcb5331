name,figure,value
moab_mud,bench_latency_cycles_max,173
moab_mud,bench_soft_symbols_per_kcycle,13.714
moab_mud,cell_area_um2,1.69272e+06
moab_mud,core_area_um2,4.00938e+06
moab_mud,die_area_um2,4.1137e+06
moab_mud,excepted_endpoints,14900
moab_mud,exceptions,21
moab_mud,hold_slack_ns,-0.97783
moab_mud,max_delays_ns,81.42
moab_mud,period_ns,7.14
moab_mud,power_mw,131.603
moab_mud,setup_slack_ns,-4.53107
moab_mud,synth_cells,116613
moab_mud,timed_endpoints,54524
moab_mud,wire_length_um,6.1039e+06
