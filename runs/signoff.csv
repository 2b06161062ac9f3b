name,figure,value
epc_tile,cell_area_um2,5414.84
epc_tile,core_area_um2,8716.94
epc_tile,die_area_um2,9126.7
epc_tile,excepted_endpoints,0
epc_tile,exceptions,2
epc_tile,hold_slack_ns,0.012446
epc_tile,period_ns,1.01725
epc_tile,power_mw,7.49074
epc_tile,setup_slack_ns,0.017883
epc_tile,synth_cells,30137
epc_tile,timed_endpoints,22978
epc_tile,wire_length_um,245032
epc_top,bench_relay_cycles,790
epc_top,bench_tail_cycles,10698
epc_top,cell_area_um2,13300.7
epc_top,core_area_um2,265320
epc_top,die_area_um2,266590
epc_top,excepted_endpoints,596
epc_top,exceptions,14
epc_top,hold_slack_ns,0.007976
epc_top,max_delays_ns,11.0173
epc_top,period_ns,1.01725
epc_top,power_mw,199.143
epc_top,setup_slack_ns,0.05541
epc_top,synth_cells,52943
epc_top,timed_endpoints,83655
epc_top,wire_length_um,2.23214e+06
