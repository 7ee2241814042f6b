name,figure,value
fiber,bench_slot_cycles,16
fiber,bench_slot_latency,13
fiber,bench_window_end_ns,48264
fiber,bench_window_start_ns,44177
fiber,cell_area_um2,261731
fiber,core_area_um2,572886
fiber,die_area_um2,600385
fiber,excepted_endpoints,0
fiber,exceptions,6
fiber,hold_slack_ns,0.055907
fiber,period_ns,7.5
fiber,power_mw,28.146
fiber,setup_slack_ns,0.161426
fiber,synth_cells,16983
fiber,timed_endpoints,14232
fiber,wire_length_um,871656
