name,figure,value
tds_sync,bench_loop_latency_cycles,2251
tds_sync,cell_area_um2,770760
tds_sync,core_area_um2,6.06174e+06
tds_sync,die_area_um2,6.15752e+06
tds_sync,excepted_endpoints,100
tds_sync,exceptions,9
tds_sync,hold_slack_ns,0.006633
tds_sync,max_delays_ns,12.207
tds_sync,period_ns,12.207
tds_sync,power_mw,132.303
tds_sync,setup_slack_ns,0.403308
tds_sync,synth_cells,62652
tds_sync,timed_endpoints,54390
tds_sync,wire_length_um,4.25477e+06
tds_sync_eco,bench_loop_latency_cycles,2251
tds_sync_eco,cell_area_um2,799679
tds_sync_eco,core_area_um2,6.06174e+06
tds_sync_eco,die_area_um2,6.15752e+06
tds_sync_eco,excepted_endpoints,100
tds_sync_eco,exceptions,9
tds_sync_eco,hold_slack_ns,0.045828
tds_sync_eco,max_delays_ns,12.207
tds_sync_eco,period_ns,12.207
tds_sync_eco,power_mw,134.15
tds_sync_eco,setup_slack_ns,0.366434
tds_sync_eco,synth_cells,62652
tds_sync_eco,timed_endpoints,54390
tds_sync_eco,wire_length_um,4.28582e+06
