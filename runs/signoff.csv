name,figure,value
bluestem_pcc,bench_throughput_msps,58.47
bluestem_pcc,cell_area_um2,1.60795e+06
bluestem_pcc,core_area_um2,3.94425e+06
bluestem_pcc,die_area_um2,4.14536e+06
bluestem_pcc,excepted_endpoints,1452
bluestem_pcc,exceptions,12
bluestem_pcc,hold_slack_ns,0.054605
bluestem_pcc,max_delays_ns,6
bluestem_pcc,multicycles,3
bluestem_pcc,period_ns,8.51
bluestem_pcc,power_mw,88.1875
bluestem_pcc,setup_slack_ns,0.208284
bluestem_pcc,synth_cells,169195
bluestem_pcc,timed_endpoints,38694
bluestem_pcc,wire_length_um,4.12999e+06
bluestem_pcc_lockmon,bench_lockmon_walk_own_db_lock_en,-9.84
bluestem_pcc_lockmon,bench_lockmon_walk_own_db_lock_off,-8.66
bluestem_pcc_lockmon,bench_lockmon_walk_own_db_zero_estimate,-9.7
bluestem_pcc_lockmon,bench_throughput_msps,58.47
bluestem_pcc_lockmon,cell_area_um2,1.62449e+06
bluestem_pcc_lockmon,core_area_um2,3.94425e+06
bluestem_pcc_lockmon,die_area_um2,4.14536e+06
bluestem_pcc_lockmon,excepted_endpoints,1556
bluestem_pcc_lockmon,exceptions,12
bluestem_pcc_lockmon,hold_slack_ns,0.054636
bluestem_pcc_lockmon,max_delays_ns,6
bluestem_pcc_lockmon,multicycles,3
bluestem_pcc_lockmon,period_ns,8.51
bluestem_pcc_lockmon,power_mw,89.1325
bluestem_pcc_lockmon,setup_slack_ns,0.168872
bluestem_pcc_lockmon,synth_cells,170810
bluestem_pcc_lockmon,timed_endpoints,38990
bluestem_pcc_lockmon,wire_length_um,4.28953e+06
bluestem_pcc_v1_2,bench_lockmon_walk_own_db_lock_en,-9.45
bluestem_pcc_v1_2,bench_lockmon_walk_own_db_lock_off,-8.66
bluestem_pcc_v1_2,bench_lockmon_walk_own_db_zero_estimate,-9.7
bluestem_pcc_v1_2,bench_throughput_msps,58.47
bluestem_pcc_v1_2,cell_area_um2,1.62665e+06
bluestem_pcc_v1_2,core_area_um2,3.94425e+06
bluestem_pcc_v1_2,die_area_um2,4.14536e+06
bluestem_pcc_v1_2,excepted_endpoints,1556
bluestem_pcc_v1_2,exceptions,12
bluestem_pcc_v1_2,hold_slack_ns,0.033187
bluestem_pcc_v1_2,max_delays_ns,6
bluestem_pcc_v1_2,multicycles,3
bluestem_pcc_v1_2,period_ns,8.51
bluestem_pcc_v1_2,power_mw,90.7612
bluestem_pcc_v1_2,setup_slack_ns,0.021966
bluestem_pcc_v1_2,synth_cells,170566
bluestem_pcc_v1_2,timed_endpoints,38998
bluestem_pcc_v1_2,wire_length_um,4.30981e+06
bluestem_pcc_v1_3,bench_lockmon_walk_own_db_lock_en,-9.45
bluestem_pcc_v1_3,bench_lockmon_walk_own_db_lock_off,-8.66
bluestem_pcc_v1_3,bench_lockmon_walk_own_db_zero_estimate,-9.7
bluestem_pcc_v1_3,bench_throughput_msps,58.47
bluestem_pcc_v1_3,cell_area_um2,1.63042e+06
bluestem_pcc_v1_3,core_area_um2,3.94425e+06
bluestem_pcc_v1_3,die_area_um2,4.14536e+06
bluestem_pcc_v1_3,excepted_endpoints,1556
bluestem_pcc_v1_3,exceptions,12
bluestem_pcc_v1_3,hold_slack_ns,0.033349
bluestem_pcc_v1_3,max_delays_ns,6
bluestem_pcc_v1_3,multicycles,3
bluestem_pcc_v1_3,period_ns,8.51
bluestem_pcc_v1_3,power_mw,90.8297
bluestem_pcc_v1_3,setup_slack_ns,0.023748
bluestem_pcc_v1_3,synth_cells,170902
bluestem_pcc_v1_3,timed_endpoints,39002
bluestem_pcc_v1_3,wire_length_um,4.35592e+06
