name,figure,value
bluestem_pcc,bench_throughput_msps,58.47
bluestem_pcc,cell_area_um2,1.53198e+06
bluestem_pcc,core_area_um2,3.93037e+06
bluestem_pcc,die_area_um2,4.13579e+06
bluestem_pcc,excepted_endpoints,1552
bluestem_pcc,exceptions,12
bluestem_pcc,hold_slack_ns,0.004942
bluestem_pcc,max_delays_ns,6
bluestem_pcc,multicycles,3
bluestem_pcc,period_ns,8.51
bluestem_pcc,power_mw,78.4431
bluestem_pcc,setup_slack_ns,-3.73702
bluestem_pcc,synth_cells,168259
bluestem_pcc,timed_endpoints,38816
bluestem_pcc,wire_length_um,4.20856e+06
