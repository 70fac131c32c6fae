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
oce_endpoint-satcount,bench_packet_cycles,192
oce_endpoint-satcount,cell_area_um2,11471.9
oce_endpoint-satcount,core_area_um2,34437.4
oce_endpoint-satcount,die_area_um2,36742.2
oce_endpoint-satcount,excepted_endpoints,8
oce_endpoint-satcount,exceptions,5
oce_endpoint-satcount,hold_slack_ns,0.013323
oce_endpoint-satcount,max_delays_ns,1.176
oce_endpoint-satcount,period_ns,1.176
oce_endpoint-satcount,power_mw,76.6645
oce_endpoint-satcount,setup_slack_ns,0.084928
oce_endpoint-satcount,synth_cells,71084
oce_endpoint-satcount,timed_endpoints,70429
oce_endpoint-satcount,wire_length_um,604102
oce_endpoint_slot64,bench_packet_cycles,64
oce_endpoint_slot64,cell_area_um2,15215.7
oce_endpoint_slot64,core_area_um2,39576.1
oce_endpoint_slot64,die_area_um2,42044.2
oce_endpoint_slot64,excepted_endpoints,8
oce_endpoint_slot64,exceptions,5
oce_endpoint_slot64,hold_slack_ns,0.010892
oce_endpoint_slot64,max_delays_ns,1.176
oce_endpoint_slot64,period_ns,1.176
oce_endpoint_slot64,power_mw,73.9093
oce_endpoint_slot64,setup_slack_ns,0.090009
oce_endpoint_slot64,synth_cells,86385
oce_endpoint_slot64,timed_endpoints,81886
oce_endpoint_slot64,wire_length_um,846128
oce_endpoint_slot64_ar,bench_packet_cycles,64
oce_endpoint_slot64_ar,cell_area_um2,14277.3
oce_endpoint_slot64_ar,core_area_um2,39576.1
oce_endpoint_slot64_ar,die_area_um2,42044.2
oce_endpoint_slot64_ar,excepted_endpoints,8
oce_endpoint_slot64_ar,exceptions,5
oce_endpoint_slot64_ar,hold_slack_ns,0.014537
oce_endpoint_slot64_ar,max_delays_ns,1.176
oce_endpoint_slot64_ar,period_ns,1.176
oce_endpoint_slot64_ar,power_mw,39.8154
oce_endpoint_slot64_ar,setup_slack_ns,0.092681
oce_endpoint_slot64_ar,synth_cells,86642
oce_endpoint_slot64_ar,timed_endpoints,81934
oce_endpoint_slot64_ar,wire_length_um,868275
oce_endpoint_slot64_ar-heldreset,bench_packet_cycles,64
oce_endpoint_slot64_ar-heldreset,cell_area_um2,14372.5
oce_endpoint_slot64_ar-heldreset,core_area_um2,39576.1
oce_endpoint_slot64_ar-heldreset,die_area_um2,42044.2
oce_endpoint_slot64_ar-heldreset,excepted_endpoints,8
oce_endpoint_slot64_ar-heldreset,exceptions,5
oce_endpoint_slot64_ar-heldreset,hold_slack_ns,0.01425
oce_endpoint_slot64_ar-heldreset,max_delays_ns,1.176
oce_endpoint_slot64_ar-heldreset,period_ns,1.176
oce_endpoint_slot64_ar-heldreset,power_mw,40.1617
oce_endpoint_slot64_ar-heldreset,setup_slack_ns,0.126792
oce_endpoint_slot64_ar-heldreset,synth_cells,87132
oce_endpoint_slot64_ar-heldreset,timed_endpoints,81944
oce_endpoint_slot64_ar-heldreset,wire_length_um,884735
oce_endpoint_slot64_lp,bench_packet_cycles,64
oce_endpoint_slot64_lp,cell_area_um2,15063.2
oce_endpoint_slot64_lp,core_area_um2,39576.1
oce_endpoint_slot64_lp,die_area_um2,42044.2
oce_endpoint_slot64_lp,excepted_endpoints,8
oce_endpoint_slot64_lp,exceptions,5
oce_endpoint_slot64_lp,hold_slack_ns,0.009589
oce_endpoint_slot64_lp,max_delays_ns,1.176
oce_endpoint_slot64_lp,period_ns,1.176
oce_endpoint_slot64_lp,power_mw,40.3412
oce_endpoint_slot64_lp,setup_slack_ns,0.119866
oce_endpoint_slot64_lp,synth_cells,86642
oce_endpoint_slot64_lp,timed_endpoints,81934
oce_endpoint_slot64_lp,wire_length_um,855992
oce_endpoint_slot96,bench_packet_cycles,96
oce_endpoint_slot96,cell_area_um2,12609.4
oce_endpoint_slot96,core_area_um2,36742.2
oce_endpoint_slot96,die_area_um2,39121.6
oce_endpoint_slot96,excepted_endpoints,8
oce_endpoint_slot96,exceptions,5
oce_endpoint_slot96,hold_slack_ns,0.012244
oce_endpoint_slot96,max_delays_ns,1.176
oce_endpoint_slot96,period_ns,1.176
oce_endpoint_slot96,power_mw,80.7087
oce_endpoint_slot96,setup_slack_ns,0.074972
oce_endpoint_slot96,synth_cells,80616
oce_endpoint_slot96,timed_endpoints,73964
oce_endpoint_slot96,wire_length_um,680043
oce_endpoint_slot96_lp,bench_packet_cycles,96
oce_endpoint_slot96_lp,cell_area_um2,12225.9
oce_endpoint_slot96_lp,core_area_um2,36742.2
oce_endpoint_slot96_lp,die_area_um2,39121.6
oce_endpoint_slot96_lp,excepted_endpoints,8
oce_endpoint_slot96_lp,exceptions,5
oce_endpoint_slot96_lp,hold_slack_ns,0.013358
oce_endpoint_slot96_lp,max_delays_ns,1.176
oce_endpoint_slot96_lp,period_ns,1.176
oce_endpoint_slot96_lp,power_mw,69.6663
oce_endpoint_slot96_lp,setup_slack_ns,0.11702
oce_endpoint_slot96_lp,synth_cells,66248
oce_endpoint_slot96_lp,timed_endpoints,74210
oce_endpoint_slot96_lp,wire_length_um,653829
