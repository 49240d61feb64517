name,figure,value
l1pf,bench_drain_rate,0.5
l1pf,bench_fill_rate,0.5
l1pf,bench_line_rate,0.51
l1pf,bench_probe_to_data_cycles,5
l1pf,bench_request_rate,1
l1pf,bench_train_rate,1
l1pf,cell_area_um2,6211.52
l1pf,core_area_um2,21947
l1pf,die_area_um2,23542.6
l1pf,excepted_endpoints,378
l1pf,exceptions,10
l1pf,hold_slack_ns,0.008488
l1pf,max_delays_ns,1.111
l1pf,period_ns,1.111
l1pf,power_mw,106.887
l1pf,setup_slack_ns,0.057034
l1pf,synth_cells,34214
l1pf,timed_endpoints,35832
l1pf,wire_length_um,279072
