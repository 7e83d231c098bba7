name,figure,value
scan_engine,array_mbps_at_8_lanes,230550
scan_engine,bench_array_mbps,115275
scan_engine,bench_cycles,16367
scan_engine,bench_lanes,4
scan_engine,bench_network_mbps_doubling,63734
scan_engine,bench_network_mbps_sequential,53938
scan_engine,bench_payload_mbps,106882
scan_engine,cell_area_um2,11637.5
scan_engine,core_area_um2,37378.9
scan_engine,die_area_um2,39104
scan_engine,excepted_endpoints,552
scan_engine,exceptions,18
scan_engine,hold_slack_ns,0.000297
scan_engine,max_delays_ns,2.611
scan_engine,period_ns,1.111
scan_engine,power_mw,83.3756
scan_engine,setup_slack_ns,0.003656
scan_engine,synth_cells,53168
scan_engine,timed_endpoints,69888
scan_engine,wire_length_um,768818
