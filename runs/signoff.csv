name,figure,value
l1pf,bench_line_rate,0.51
l1pf,bench_probe_to_data_cycles,5
l1pf,bench_train_rate,1
l1pf,cell_area_um2,6336.4
l1pf,core_area_um2,21947
l1pf,die_area_um2,23542.6
l1pf,excepted_endpoints,378
l1pf,exceptions,10
l1pf,hold_slack_ns,0.00121
l1pf,max_delays_ns,1.111
l1pf,period_ns,1.111
l1pf,power_mw,107.344
l1pf,setup_slack_ns,0.071652
l1pf,synth_cells,35549
l1pf,timed_endpoints,35794
l1pf,wire_length_um,290289
