name,figure,value
tds_sync,bench_loop_latency_cycles,2251
tds_sync,cell_area_um2,735993
tds_sync,core_area_um2,6.02967e+06
tds_sync,die_area_um2,6.12519e+06
tds_sync,excepted_endpoints,100
tds_sync,exceptions,9
tds_sync,hold_slack_ns,0.036392
tds_sync,max_delays_ns,12.207
tds_sync,period_ns,12.207
tds_sync,power_mw,130.873
tds_sync,setup_slack_ns,0.137391
tds_sync,synth_cells,59137
tds_sync,timed_endpoints,58668
tds_sync,wire_length_um,4.26567e+06
tds_sync_eco,bench_loop_latency_cycles,2251
tds_sync_eco,cell_area_um2,763875
tds_sync_eco,core_area_um2,6.02967e+06
tds_sync_eco,die_area_um2,6.12519e+06
tds_sync_eco,excepted_endpoints,100
tds_sync_eco,exceptions,9
tds_sync_eco,hold_slack_ns,0.057606
tds_sync_eco,max_delays_ns,12.207
tds_sync_eco,period_ns,12.207
tds_sync_eco,power_mw,132.877
tds_sync_eco,setup_slack_ns,0.213297
tds_sync_eco,synth_cells,59137
tds_sync_eco,timed_endpoints,58668
tds_sync_eco,wire_length_um,4.28377e+06
tds_sync_feco,bench_loop_latency_cycles,2251
tds_sync_feco,cell_area_um2,804550
tds_sync_feco,core_area_um2,6.04617e+06
tds_sync_feco,die_area_um2,6.14183e+06
tds_sync_feco,excepted_endpoints,100
tds_sync_feco,exceptions,9
tds_sync_feco,hold_slack_ns,0.036296
tds_sync_feco,max_delays_ns,12.207
tds_sync_feco,period_ns,12.207
tds_sync_feco,power_mw,133.562
tds_sync_feco,setup_slack_ns,0.105691
tds_sync_feco,synth_cells,61596
tds_sync_feco,timed_endpoints,54390
tds_sync_feco,wire_length_um,4.33838e+06
