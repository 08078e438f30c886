name,figure,value
rtu,bench_nodes_per_cycle,1.9168
rtu,bench_steady_end_ns,24173
rtu,bench_steady_start_ns,17993
rtu,cell_area_um2,6613.85
rtu,core_area_um2,191547
rtu,die_area_um2,193545
rtu,excepted_endpoints,40
rtu,exceptions,7
rtu,hold_slack_ns,0.002909
rtu,max_delays_ns,1
rtu,period_ns,1
rtu,power_mw,274.889
rtu,setup_slack_ns,-0.073808
rtu,synth_cells,28564
rtu,timed_endpoints,33798
rtu,wire_length_um,1.37547e+06
rtu_tile,bench_nodes_per_cycle,1.921
rtu_tile,bench_steady_end_ns,24401
rtu_tile,bench_steady_start_ns,18309
rtu_tile,cell_area_um2,7183.87
rtu_tile,core_area_um2,11010.8
rtu_tile,die_area_um2,11477.4
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.005147
rtu_tile,period_ns,1
rtu_tile,power_mw,16.7006
rtu_tile,setup_slack_ns,0.005474
rtu_tile,synth_cells,40860
rtu_tile,timed_endpoints,37082
rtu_tile,wire_length_um,228940
