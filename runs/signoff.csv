name,figure,value
l1pf,bench_drain_rate,0.5
l1pf,bench_fill_rate,0.5
l1pf,bench_line_rate,0.51
l1pf,bench_probe_to_data_cycles,5
l1pf,bench_request_rate,1
l1pf,bench_train_rate,1
l1pf,cell_area_um2,6088
l1pf,core_area_um2,21947
l1pf,die_area_um2,23542.6
l1pf,excepted_endpoints,369
l1pf,exceptions,9
l1pf,hold_slack_ns,0.007263
l1pf,max_delays_ns,1.111
l1pf,period_ns,1.111
l1pf,power_mw,106.958
l1pf,setup_slack_ns,0.127803
l1pf,synth_cells,34414
l1pf,timed_endpoints,35832
l1pf,wire_length_um,277566
l1pf_1ghz,bench_drain_rate,0.5
l1pf_1ghz,bench_fill_rate,0.5
l1pf_1ghz,bench_line_rate,0.51
l1pf_1ghz,bench_probe_to_data_cycles,5
l1pf_1ghz,bench_request_rate,1
l1pf_1ghz,bench_train_rate,1
l1pf_1ghz,cell_area_um2,6088
l1pf_1ghz,core_area_um2,21947
l1pf_1ghz,die_area_um2,23542.6
l1pf_1ghz,excepted_endpoints,369
l1pf_1ghz,exceptions,9
l1pf_1ghz,hold_slack_ns,0.007263
l1pf_1ghz,max_delays_ns,1
l1pf_1ghz,period_ns,1
l1pf_1ghz,power_mw,118.821
l1pf_1ghz,setup_slack_ns,0.016803
l1pf_1ghz,synth_cells,34414
l1pf_1ghz,timed_endpoints,35832
l1pf_1ghz,wire_length_um,277566
l1pf_1ghz_eco1,bench_drain_rate,0.5
l1pf_1ghz_eco1,bench_fill_rate,0.5
l1pf_1ghz_eco1,bench_line_rate,0.51
l1pf_1ghz_eco1,bench_probe_to_data_cycles,5
l1pf_1ghz_eco1,bench_request_rate,1
l1pf_1ghz_eco1,bench_train_rate,1
l1pf_1ghz_eco1,cell_area_um2,6306.74
l1pf_1ghz_eco1,core_area_um2,21947
l1pf_1ghz_eco1,die_area_um2,23542.6
l1pf_1ghz_eco1,excepted_endpoints,369
l1pf_1ghz_eco1,exceptions,9
l1pf_1ghz_eco1,hold_slack_ns,0.007835
l1pf_1ghz_eco1,max_delays_ns,1
l1pf_1ghz_eco1,period_ns,1
l1pf_1ghz_eco1,power_mw,118.966
l1pf_1ghz_eco1,setup_slack_ns,0.033068
l1pf_1ghz_eco1,synth_cells,34432
l1pf_1ghz_eco1,timed_endpoints,35832
l1pf_1ghz_eco1,wire_length_um,280612
l1pf_compact,bench_drain_rate,0.5
l1pf_compact,bench_fill_rate,0.5
l1pf_compact,bench_line_rate,0.51
l1pf_compact,bench_probe_to_data_cycles,5
l1pf_compact,bench_request_rate,1
l1pf_compact,bench_train_rate,1
l1pf_compact,cell_area_um2,6154.22
l1pf_compact,core_area_um2,17496
l1pf_compact,die_area_um2,18923.7
l1pf_compact,excepted_endpoints,369
l1pf_compact,exceptions,9
l1pf_compact,hold_slack_ns,0.00826
l1pf_compact,max_delays_ns,1.111
l1pf_compact,period_ns,1.111
l1pf_compact,power_mw,107.277
l1pf_compact,setup_slack_ns,0.165079
l1pf_compact,synth_cells,34410
l1pf_compact,timed_endpoints,35832
l1pf_compact,wire_length_um,318981
l1pf_compact_1ghz,bench_drain_rate,0.5
l1pf_compact_1ghz,bench_fill_rate,0.5
l1pf_compact_1ghz,bench_line_rate,0.51
l1pf_compact_1ghz,bench_probe_to_data_cycles,5
l1pf_compact_1ghz,bench_request_rate,1
l1pf_compact_1ghz,bench_train_rate,1
l1pf_compact_1ghz,cell_area_um2,6154.22
l1pf_compact_1ghz,core_area_um2,17496
l1pf_compact_1ghz,die_area_um2,18923.7
l1pf_compact_1ghz,excepted_endpoints,369
l1pf_compact_1ghz,exceptions,9
l1pf_compact_1ghz,hold_slack_ns,0.00826
l1pf_compact_1ghz,max_delays_ns,1
l1pf_compact_1ghz,period_ns,1
l1pf_compact_1ghz,power_mw,119.18
l1pf_compact_1ghz,setup_slack_ns,0.054079
l1pf_compact_1ghz,synth_cells,34410
l1pf_compact_1ghz,timed_endpoints,35832
l1pf_compact_1ghz,wire_length_um,318981
l1pf_compact_metal_trial,bench_drain_rate,0.5
l1pf_compact_metal_trial,bench_fill_rate,0.5
l1pf_compact_metal_trial,bench_line_rate,0.51
l1pf_compact_metal_trial,bench_probe_to_data_cycles,5
l1pf_compact_metal_trial,bench_request_rate,1
l1pf_compact_metal_trial,bench_train_rate,1
l1pf_compact_metal_trial,cell_area_um2,6154.22
l1pf_compact_metal_trial,core_area_um2,17496
l1pf_compact_metal_trial,die_area_um2,18923.7
l1pf_compact_metal_trial,excepted_endpoints,369
l1pf_compact_metal_trial,exceptions,9
l1pf_compact_metal_trial,hold_slack_ns,0.00826
l1pf_compact_metal_trial,max_delays_ns,1.111
l1pf_compact_metal_trial,period_ns,1.111
l1pf_compact_metal_trial,power_mw,107.277
l1pf_compact_metal_trial,setup_slack_ns,0.165079
l1pf_compact_metal_trial,synth_cells,34424
l1pf_compact_metal_trial,timed_endpoints,35832
l1pf_compact_metal_trial,wire_length_um,318981
l1pf_eco1,bench_drain_rate,0.5
l1pf_eco1,bench_fill_rate,0.5
l1pf_eco1,bench_line_rate,0.51
l1pf_eco1,bench_probe_to_data_cycles,5
l1pf_eco1,bench_request_rate,1
l1pf_eco1,bench_train_rate,1
l1pf_eco1,cell_area_um2,6306.74
l1pf_eco1,core_area_um2,21947
l1pf_eco1,die_area_um2,23542.6
l1pf_eco1,excepted_endpoints,369
l1pf_eco1,exceptions,9
l1pf_eco1,hold_slack_ns,0.007835
l1pf_eco1,max_delays_ns,1.111
l1pf_eco1,period_ns,1.111
l1pf_eco1,power_mw,107.087
l1pf_eco1,setup_slack_ns,0.144068
l1pf_eco1,synth_cells,34432
l1pf_eco1,timed_endpoints,35832
l1pf_eco1,wire_length_um,280612
l1pf_metal_trial,bench_drain_rate,0.5
l1pf_metal_trial,bench_fill_rate,0.5
l1pf_metal_trial,bench_line_rate,0.51
l1pf_metal_trial,bench_probe_to_data_cycles,5
l1pf_metal_trial,bench_request_rate,1
l1pf_metal_trial,bench_train_rate,1
l1pf_metal_trial,cell_area_um2,6088
l1pf_metal_trial,core_area_um2,21947
l1pf_metal_trial,die_area_um2,23542.6
l1pf_metal_trial,excepted_endpoints,369
l1pf_metal_trial,exceptions,9
l1pf_metal_trial,hold_slack_ns,0.007263
l1pf_metal_trial,max_delays_ns,1.111
l1pf_metal_trial,period_ns,1.111
l1pf_metal_trial,power_mw,106.958
l1pf_metal_trial,setup_slack_ns,0.127803
l1pf_metal_trial,synth_cells,34454
l1pf_metal_trial,timed_endpoints,35832
l1pf_metal_trial,wire_length_um,277566
l1pf_w256,bench_drain_rate,0.5
l1pf_w256,bench_fill_rate,0.5
l1pf_w256,bench_line_rate,0.51
l1pf_w256,bench_probe_to_data_cycles,5
l1pf_w256,bench_request_rate,1
l1pf_w256,bench_train_rate,1
l1pf_w256,cell_area_um2,6136.81
l1pf_w256,core_area_um2,21947
l1pf_w256,die_area_um2,23542.6
l1pf_w256,excepted_endpoints,369
l1pf_w256,exceptions,9
l1pf_w256,hold_slack_ns,0.008866
l1pf_w256,max_delays_ns,1.111
l1pf_w256,period_ns,1.111
l1pf_w256,power_mw,107.09
l1pf_w256,setup_slack_ns,0.049207
l1pf_w256,synth_cells,35434
l1pf_w256,timed_endpoints,35656
l1pf_w256,wire_length_um,303000
l1pf_w256_metal_trial,bench_drain_rate,0.5
l1pf_w256_metal_trial,bench_fill_rate,0.5
l1pf_w256_metal_trial,bench_line_rate,0.51
l1pf_w256_metal_trial,bench_probe_to_data_cycles,5
l1pf_w256_metal_trial,bench_request_rate,1
l1pf_w256_metal_trial,bench_train_rate,1
l1pf_w256_metal_trial,cell_area_um2,6136.81
l1pf_w256_metal_trial,core_area_um2,21947
l1pf_w256_metal_trial,die_area_um2,23542.6
l1pf_w256_metal_trial,excepted_endpoints,369
l1pf_w256_metal_trial,exceptions,9
l1pf_w256_metal_trial,hold_slack_ns,0.008866
l1pf_w256_metal_trial,max_delays_ns,1.111
l1pf_w256_metal_trial,period_ns,1.111
l1pf_w256_metal_trial,power_mw,107.09
l1pf_w256_metal_trial,setup_slack_ns,0.049207
l1pf_w256_metal_trial,synth_cells,34183
l1pf_w256_metal_trial,timed_endpoints,35656
l1pf_w256_metal_trial,wire_length_um,303000
