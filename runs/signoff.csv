name,figure,value
epc_tile,cell_area_um2,5442.04
epc_tile,core_area_um2,8758.44
epc_tile,die_area_um2,9169.13
epc_tile,excepted_endpoints,0
epc_tile,exceptions,2
epc_tile,hold_slack_ns,0.010518
epc_tile,period_ns,1.01725
epc_tile,power_mw,7.0862
epc_tile,setup_slack_ns,0.015005
epc_tile,synth_cells,30264
epc_tile,timed_endpoints,22994
epc_tile,wire_length_um,245978
epc_top,bench_relay_cycles,790
epc_top,bench_tail_cycles,10698
epc_top,cell_area_um2,14341.1
epc_top,core_area_um2,265839
epc_top,die_area_um2,267110
epc_top,excepted_endpoints,596
epc_top,exceptions,14
epc_top,hold_slack_ns,0.005698
epc_top,max_delays_ns,11.0173
epc_top,period_ns,1.01725
epc_top,power_mw,193.264
epc_top,setup_slack_ns,0.05879
epc_top,synth_cells,54974
epc_top,timed_endpoints,84255
epc_top,wire_length_um,2.36374e+06
