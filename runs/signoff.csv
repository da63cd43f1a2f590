name,figure,value
bluestem_pcc,bench_throughput_msps,58.47
bluestem_pcc,cell_area_um2,1.60172e+06
bluestem_pcc,core_area_um2,3.93346e+06
bluestem_pcc,die_area_um2,4.14217e+06
bluestem_pcc,excepted_endpoints,1460
bluestem_pcc,exceptions,12
bluestem_pcc,hold_slack_ns,0.028522
bluestem_pcc,max_delays_ns,6
bluestem_pcc,multicycles,3
bluestem_pcc,period_ns,8.51
bluestem_pcc,power_mw,88.7793
bluestem_pcc,setup_slack_ns,-0.350555
bluestem_pcc,synth_cells,168386
bluestem_pcc,timed_endpoints,38778
bluestem_pcc,wire_length_um,4.35046e+06
