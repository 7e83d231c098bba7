run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_first_synthesis,synthesis,-218.3,-93047,,,,10409
02_first_placement,detailed placement,-249.2,-39702,-5.4,11,,12670
03_baseline,detailed placement,-189.2,-23809,23.4,9,,12566
03_channel_mouths,detailed placement,-142.3,-19298,23.5,17,,12553
04_port_bands,detailed placement,-207.2,-21876,26.1,10,,12588
05_constraints_early,early sign-off (placed DEF),,,,,,
06_current_placement,detailed placement,-155.7,-19090,29.8,17,,12630
07_flow_checks,detailed placement (CI),,,,,,9697
08_float_stages,detailed placement,-144.1,-16035,26.6,229,,9696
09_clock_tree,clock tree,-3.7,-17.4,1.4,,,10310
10_first_route,detailed route,36.5,0,5.5,608,1,10451
10_macro_clocks_matched,detailed route,1.1,0,-7.3,432,1,10625
10_extracted_hold,detailed route,1.1,0,9.5,432,1,10663
11_schedule_timing,detailed placement,28.2,0,27.4,252,,9739
13_first_signoff,final (sign-off),21.5,0,-149.6,405,311,11103
14a_output_stages,final (flow report),23.6,0,-103.6,,,
14b_band_stages,global route (failed GRT-0116),,,,17658,,
14c_port_registers_banded,final (flow report),29.5,0,-100.1,328,,11624
15d_grid_and_padding,final (flow report),17.2,0,-25.2,,,
15e_tkeep_behind_registers,final (flow report),5.3,0,-0.7,,,
15e_tkeep_behind_registers,sign-off slack only,6.1,0,-1.9,,,
15f_flavor_trim,final (flow report),4.1,0,3.7,,,
15h_macro_delay_stage,final (flow report),4.2,0,1.1,,,
15i_integrated,final (sign-off),3.7,0,0.3,286,0,11638
16a_padding_removed,final (flow report),31.2,0,9.7,284,0,11112
16b_clean_record,final (sign-off),41.6,0,8.8,284,0,11112
17_eco_a,ECO final (sign-off),41.6,0,8.8,,0,11113
18_eco_b,ECO final (sign-off),31.2,0,8.0,,0,11120
19a_release_base,release (sign-off),41.6,0,8.8,284,0,11112
19b_release_eco_a,release (sign-off),41.6,0,8.8,,0,11113
19c_release_eco_b,release (sign-off),31.2,0,8.0,,0,11120
21a_chains_by_leaf,final (flow report),23.4,0,14.9,,,10701
21a_chains_by_leaf,sign-off slack only,31.7,0,13.9,,,
21b_margins_95th,final (flow report),49.7,0,8.6,,,10661
21b_margins_95th,sign-off slack only,63.7,0,3.9,,,
21c_margins_median,final (flow report),59.1,0,4.0,,,10610
21c_margins_median,sign-off slack only,62.5,0,8.0,,,
21d_scan_input_buffers,final (flow report),54.3,0,8.6,,,10611
21d_scan_input_buffers,sign-off slack only,61.8,0,7.9,,,
21e_links_nearest_leaf,sign-off slack and power only,43.1,0,7.1,,,
21f_setup_margin_5,sign-off slack and power only,36.6,0,7.1,,,
22b_eco_b_on_1_1,ECO final (sign-off slack only),19.1,0,6.7,,,
23a_record_base_1_1,final (sign-off),61.8,0,7.9,,0,10611
23b_record_eco_a_1_1,ECO final (sign-off),61.8,0,7.9,,0,10613
23c_record_eco_b_1_1,ECO final (sign-off),19.1,0,6.7,,0,10620
23d_release_base_1_1,release (sign-off),61.8,0,7.9,,0,10611
23e_release_eco_a_1_1,release (sign-off),61.8,0,7.9,,0,10613
23f_release_eco_b_1_1,release (sign-off),19.1,0,6.7,,0,10620
26a_signoff_parasitics,final (flow report; shift scenes on bare wires),48.7,0,-11.2,,,10518
26b_signoff_parasitics,final (flow report),48.7,0,5.3,,,10518
26b_signoff_parasitics,sign-off slack and power only,48.8,0,5.4,,,
27a_eco_a_on_1_2,ECO final (sign-off slack and power only),48.8,0,5.4,,,
27b_eco_b_on_1_2,ECO final (sign-off slack and power only),46.9,0,5.4,,,
27t_eco_b_script_on_1_1,ECO routed (flow on sign-off extraction),35.6,0,4.7,,,
28a_record_base_1_2,final (sign-off),48.8,0,5.4,,0,10518
28b_record_eco_a_1_2,ECO final (sign-off),48.8,0,5.4,,0,10520
28c_record_eco_b_1_2,ECO final (sign-off),46.9,0,5.4,,0,10528
30a_second_record_base_1_2,final (sign-off),48.8,0,5.4,,0,10518
30b_second_record_eco_a_1_2,ECO final (sign-off),48.8,0,5.4,,0,10520
30c_second_record_eco_b_1_2,ECO final (sign-off),46.9,0,5.4,,0,10528
32a_third_record_base_1_2,final (sign-off),48.8,0,5.4,,0,10518
32b_third_record_eco_a_1_2,ECO final (sign-off),48.8,0,5.4,,0,10520
32c_third_record_eco_b_1_2,ECO final (sign-off),46.9,0,5.4,,0,10528
33a_grade_base_layout_at_1ghz,final (1.2 layout timed at 1.0 ns),-62.3,-7966.8,,,0,10518
33b_grade_first_placement,detailed placement,-36.5,-753.1,,81,,10155
34_grade_first_layout,final (sign-off),23.0,0,4.0,,0,10514
35_grade_own_margins,final (sign-off),28.0,0,3.7,,0,10559
36a_release_1_3_base,final (sign-off),48.8,0,5.4,,0,10518
36b_release_1_3_eco_a,ECO final (sign-off),48.8,0,5.4,,0,10520
36c_release_1_3_eco_b,ECO final (sign-off),46.9,0,5.4,,0,10528
36d_release_1_3_grade_1ghz,final (sign-off),28.0,0,3.7,,0,10559
37_spare_base,final (sign-off),75.7,0,4.6,761,0,10718
39_metal_only_revision_a,metal-only ECO (stage),74.1,0,4.8,,0,10718
40_revision_b_on_spares,ECO final (sign-off),49.0,0,4.8,,0,10728
38_grade_with_spares,final (sign-off),39.8,0,3.8,,0,10698
41a_release_1_4_base,final (sign-off),75.7,0,4.6,,0,10718
41b_release_1_4_eco_a,metal-only ECO final (sign-off),74.9,0,4.7,,0,10718
41c_release_1_4_eco_b,ECO final (sign-off),49.0,0,4.8,,0,10728
41d_release_1_4_grade_1ghz,final (sign-off),39.8,0,3.8,,0,10698
42a_release_1_5_base,final (sign-off),62.7,0,1.5,,0,12255
42b_release_1_5_eco_a,metal-only ECO final (sign-off),21.7,0,1.9,,0,12255
42c_release_1_5_eco_b,ECO final (sign-off),25.4,0,2.3,,0,12286
42d_release_1_5_grade_1ghz,final (sign-off),36.3,0,3.7,,0,12403
43a_release_1_5_base_record,final (sign-off),62.7,0,1.5,,0,12255
43b_release_1_5_eco_a_record,metal-only ECO final (sign-off),21.7,0,1.9,,0,12255
43c_release_1_5_eco_b_record,ECO final (sign-off),25.4,0,2.3,,0,12286
43d_release_1_5_grade_1ghz_record,final (sign-off),36.3,0,3.7,,0,12403
44a_revision_b_stop_clear_through_poison,ECO (stage),36.2,0,,,,
44b_revision_b_stop_select_from_pc,ECO (stage),-151.2,,,,,
44c_revision_b_stop_per_bit_mask,ECO (stage),40.1,0,,,,
44d_revision_b_failures_only,ECO (stage),34.5,0,,,,
44e_revision_b_scan_read_held_write,ECO (stage),38.3,0,,,,
45a_area_directed_synthesis,synthesis,,,,,,9740
45b_clock_gated_stamps,synthesis,,,,,,9466
45c_seven_entry_fifos_4_lanes,synthesis,,,,,,9249
45d_three_attempts_together,synthesis,,,,,,8858
45e_with_six_entry_fifos,synthesis,,,,,,8651
46a_release_1_5_base_revision_b_record,final (sign-off),62.7,0,1.5,,0,12255
46b_release_1_5_eco_a_revision_b_record,metal-only ECO final (sign-off),21.7,0,1.9,,0,12255
46c_release_1_5_eco_b_revision_b_record,ECO final (sign-off),38.8,0,1.5,,0,12291
46d_release_1_5_grade_1ghz_revision_b_record,final (sign-off),36.3,0,3.7,,0,12403
47a_release_1_5_base_empty_folder,final (sign-off),62.7,0,1.5,,0,12255
47b_release_1_5_eco_a_empty_folder,metal-only ECO final (sign-off),21.7,0,1.9,,0,12255
47c_release_1_5_eco_b_empty_folder,ECO final (sign-off),38.8,0,1.5,,0,12291
47d_release_1_5_grade_1ghz_empty_folder,final (sign-off),36.3,0,3.7,,0,12403
48_unit_testbenches,unit testbenches,,,,,,
49_ports_through_reset,testbench,,,,,,
50_survivors_seeds_21_to_30,testbench,,,,,,
