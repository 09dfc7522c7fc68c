name,figure,value
ttt_mapper,bench_payload_bytes_per_cycle,10
ttt_mapper,cell_area_um2,10575.4
ttt_mapper,core_area_um2,194436
ttt_mapper,die_area_um2,195516
ttt_mapper,excepted_endpoints,404
ttt_mapper,exceptions,15
ttt_mapper,hold_slack_ns,0.009184
ttt_mapper,max_delays_ns,0.714449
ttt_mapper,period_ns,0.714449
ttt_mapper,power_mw,325.129
ttt_mapper,setup_slack_ns,0.022542
ttt_mapper,synth_cells,43459
ttt_mapper,timed_endpoints,54827
ttt_mapper,wire_length_um,646904
ttt_slice,bench_payload_bytes_per_cycle,10
ttt_slice,cell_area_um2,15570.6
ttt_slice,core_area_um2,30482.4
ttt_slice,die_area_um2,31149
ttt_slice,excepted_endpoints,0
ttt_slice,exceptions,2
ttt_slice,hold_slack_ns,0.011044
ttt_slice,period_ns,0.714449
ttt_slice,power_mw,68.8482
ttt_slice,setup_slack_ns,0.050966
ttt_slice,synth_cells,66269
ttt_slice,timed_endpoints,91498
ttt_slice,wire_length_um,610548
ttt_slice_lower,bench_payload_bytes_per_cycle,10
ttt_slice_lower,cell_area_um2,15301.7
ttt_slice_lower,core_area_um2,44911.9
ttt_slice_lower,die_area_um2,45291.3
ttt_slice_lower,excepted_endpoints,0
ttt_slice_lower,exceptions,2
ttt_slice_lower,hold_slack_ns,0.006844
ttt_slice_lower,period_ns,0.714449
ttt_slice_lower,power_mw,71.8379
ttt_slice_lower,setup_slack_ns,0.031408
ttt_slice_lower,synth_cells,70472
ttt_slice_lower,timed_endpoints,94442
ttt_slice_lower,wire_length_um,753670
ttt_slice_lower_rev2,bench_payload_bytes_per_cycle,10
ttt_slice_lower_rev2,cell_area_um2,14934.7
ttt_slice_lower_rev2,core_area_um2,44911.9
ttt_slice_lower_rev2,die_area_um2,45291.3
ttt_slice_lower_rev2,excepted_endpoints,0
ttt_slice_lower_rev2,exceptions,2
ttt_slice_lower_rev2,hold_slack_ns,0.008754
ttt_slice_lower_rev2,period_ns,0.714449
ttt_slice_lower_rev2,power_mw,70.5013
ttt_slice_lower_rev2,setup_slack_ns,0.070657
ttt_slice_lower_rev2,shape_utilisation_pct,54.8065
ttt_slice_lower_rev2,synth_cells,68516
ttt_slice_lower_rev2,timed_endpoints,91946
ttt_slice_lower_rev2,wire_length_um,713284
ttt_slice_upper,bench_payload_bytes_per_cycle,10
ttt_slice_upper,cell_area_um2,15288.2
ttt_slice_upper,core_area_um2,44911.9
ttt_slice_upper,die_area_um2,45291.3
ttt_slice_upper,excepted_endpoints,0
ttt_slice_upper,exceptions,2
ttt_slice_upper,hold_slack_ns,0.006917
ttt_slice_upper,period_ns,0.714449
ttt_slice_upper,power_mw,71.0428
ttt_slice_upper,setup_slack_ns,0.021035
ttt_slice_upper,synth_cells,70472
ttt_slice_upper,timed_endpoints,94442
ttt_slice_upper,wire_length_um,746273
ttt_slice_upper_rev2,bench_payload_bytes_per_cycle,10
ttt_slice_upper_rev2,cell_area_um2,14839.4
ttt_slice_upper_rev2,core_area_um2,44911.9
ttt_slice_upper_rev2,die_area_um2,45291.3
ttt_slice_upper_rev2,excepted_endpoints,0
ttt_slice_upper_rev2,exceptions,2
ttt_slice_upper_rev2,hold_slack_ns,0.008991
ttt_slice_upper_rev2,period_ns,0.714449
ttt_slice_upper_rev2,power_mw,69.9817
ttt_slice_upper_rev2,setup_slack_ns,0.005792
ttt_slice_upper_rev2,shape_utilisation_pct,54.5262
ttt_slice_upper_rev2,synth_cells,68516
ttt_slice_upper_rev2,timed_endpoints,91946
ttt_slice_upper_rev2,wire_length_um,742066
