name,figure,value
oce_endpoint,bench_packet_cycles,192
oce_endpoint,cell_area_um2,11430.5
oce_endpoint,core_area_um2,34437.4
oce_endpoint,die_area_um2,36742.2
oce_endpoint,excepted_endpoints,8
oce_endpoint,exceptions,5
oce_endpoint,hold_slack_ns,0.013323
oce_endpoint,max_delays_ns,1.176
oce_endpoint,period_ns,1.176
oce_endpoint,power_mw,76.6586
oce_endpoint,setup_slack_ns,0.084928
oce_endpoint,synth_cells,70243
oce_endpoint,timed_endpoints,70429
oce_endpoint,wire_length_um,599243
