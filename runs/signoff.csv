name,figure,value
oce_endpoint,bench_packet_cycles,96
oce_endpoint,cell_area_um2,12682.5
oce_endpoint,core_area_um2,36756.8
oce_endpoint,die_area_um2,38532.5
oce_endpoint,excepted_endpoints,8
oce_endpoint,exceptions,5
oce_endpoint,hold_slack_ns,0.012796
oce_endpoint,max_delays_ns,1.176
oce_endpoint,period_ns,1.176
oce_endpoint,power_mw,81.7608
oce_endpoint,setup_slack_ns,0.084353
oce_endpoint,synth_cells,80477
oce_endpoint,timed_endpoints,73879
oce_endpoint,wire_length_um,670057
