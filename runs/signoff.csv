name,figure,value
chartres_jde,bench_idle_end_ns,12841.9
chartres_jde,bench_idle_start_ns,10341.9
chartres_jde,bench_load_end_ns,10156.2
chartres_jde,bench_load_start_ns,6039.7
chartres_jde,bench_throughput_pct,99
chartres_jde,cell_area_um2,16295.4
chartres_jde,core_area_um2,56908.9
chartres_jde,die_area_um2,57959
chartres_jde,excepted_endpoints,424
chartres_jde,exceptions,10
chartres_jde,hold_slack_ns,0.008898
chartres_jde,max_delays_ns,4.938
chartres_jde,period_ns,0.938
chartres_jde,power_mw,88.4801
chartres_jde,setup_slack_ns,0.015163
chartres_jde,synth_cells,85050
chartres_jde,timed_endpoints,96086
chartres_jde,wire_length_um,1.24025e+06
chartres_jde_eco,bench_idle_end_ns,12841.9
chartres_jde_eco,bench_idle_start_ns,10341.9
chartres_jde_eco,bench_load_end_ns,10156.2
chartres_jde_eco,bench_load_start_ns,6039.7
chartres_jde_eco,bench_throughput_pct,99
chartres_jde_eco,cell_area_um2,16297.2
chartres_jde_eco,core_area_um2,56908.9
chartres_jde_eco,die_area_um2,57959
chartres_jde_eco,excepted_endpoints,424
chartres_jde_eco,exceptions,10
chartres_jde_eco,hold_slack_ns,0.009063
chartres_jde_eco,max_delays_ns,4.938
chartres_jde_eco,period_ns,0.938
chartres_jde_eco,power_mw,88.5863
chartres_jde_eco,setup_slack_ns,0.022284
chartres_jde_eco,synth_cells,85050
chartres_jde_eco,timed_endpoints,96086
chartres_jde_eco,wire_length_um,1.31379e+06
