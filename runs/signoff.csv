name,figure,value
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
