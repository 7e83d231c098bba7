name,figure,value
scan_engine,array_mbps_at_8_lanes,230550
scan_engine,bench_array_mbps,115275
scan_engine,bench_cycles,16367
scan_engine,bench_lanes,4
scan_engine,bench_network_mbps_doubling,63734
scan_engine,bench_network_mbps_sequential,53938
scan_engine,bench_payload_mbps,106882
scan_engine,cell_area_um2,12255.1
scan_engine,core_area_um2,37378.9
scan_engine,die_area_um2,39104
scan_engine,excepted_endpoints,56577
scan_engine,exceptions,17
scan_engine,hold_slack_ns,0.001531
scan_engine,max_delays_ns,6.111
scan_engine,period_ns,1.111
scan_engine,power_mw,85.6838
scan_engine,setup_slack_ns,0.062743
scan_engine,synth_cells,62652
scan_engine,timed_endpoints,97599
scan_engine,wire_length_um,852385
scan_engine_1ghz,array_mbps_at_8_lanes,256142
scan_engine_1ghz,bench_array_mbps,128071
scan_engine_1ghz,bench_cycles,16614
scan_engine_1ghz,bench_lanes,4
scan_engine_1ghz,bench_network_mbps_doubling,70809
scan_engine_1ghz,bench_network_mbps_sequential,59925
scan_engine_1ghz,bench_payload_mbps,118746
scan_engine_1ghz,cell_area_um2,12402.8
scan_engine_1ghz,core_area_um2,37378.9
scan_engine_1ghz,die_area_um2,39104
scan_engine_1ghz,excepted_endpoints,56583
scan_engine_1ghz,exceptions,17
scan_engine_1ghz,hold_slack_ns,0.003711
scan_engine_1ghz,max_delays_ns,6
scan_engine_1ghz,period_ns,1
scan_engine_1ghz,power_mw,94.8474
scan_engine_1ghz,setup_slack_ns,0.036343
scan_engine_1ghz,synth_cells,62525
scan_engine_1ghz,timed_endpoints,97605
scan_engine_1ghz,wire_length_um,853229
scan_engine_eco_a,array_mbps_at_8_lanes,230360
scan_engine_eco_a,bench_array_mbps,115180
scan_engine_eco_a,bench_cycles,16367
scan_engine_eco_a,bench_lanes,4
scan_engine_eco_a,bench_network_mbps_doubling,63734
scan_engine_eco_a,bench_network_mbps_sequential,53938
scan_engine_eco_a,bench_payload_mbps,106819
scan_engine_eco_a,cell_area_um2,12255.1
scan_engine_eco_a,core_area_um2,37378.9
scan_engine_eco_a,die_area_um2,39104
scan_engine_eco_a,eco_instances,0
scan_engine_eco_a,excepted_endpoints,56577
scan_engine_eco_a,exceptions,17
scan_engine_eco_a,hold_slack_ns,0.001901
scan_engine_eco_a,max_delays_ns,6.111
scan_engine_eco_a,period_ns,1.111
scan_engine_eco_a,power_mw,85.687
scan_engine_eco_a,setup_slack_ns,0.021711
scan_engine_eco_a,synth_cells,63056
scan_engine_eco_a,timed_endpoints,97603
scan_engine_eco_a,wire_length_um,852633
scan_engine_eco_b,array_mbps_at_8_lanes,230550
scan_engine_eco_b,bench_array_mbps,115275
scan_engine_eco_b,bench_cycles,17213
scan_engine_eco_b,bench_lanes,4
scan_engine_eco_b,bench_network_mbps_doubling,63734
scan_engine_eco_b,bench_network_mbps_sequential,53938
scan_engine_eco_b,bench_payload_mbps,106882
scan_engine_eco_b,cell_area_um2,12291
scan_engine_eco_b,core_area_um2,37378.9
scan_engine_eco_b,die_area_um2,39104
scan_engine_eco_b,eco_instances,263
scan_engine_eco_b,excepted_endpoints,56679
scan_engine_eco_b,exceptions,17
scan_engine_eco_b,hold_slack_ns,0.001525
scan_engine_eco_b,max_delays_ns,6.111
scan_engine_eco_b,period_ns,1.111
scan_engine_eco_b,power_mw,85.2118
scan_engine_eco_b,setup_slack_ns,0.03883
scan_engine_eco_b,synth_cells,62733
scan_engine_eco_b,timed_endpoints,97769
scan_engine_eco_b,wire_length_um,860898
