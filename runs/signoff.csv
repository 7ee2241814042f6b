name,figure,value
demod,bench_block_cycles,32768
demod,bench_cycles,100601
demod,bench_first_word_ns,673714
demod,bench_window_end_ns,192033
demod,bench_window_start_ns,25053
demod,cell_area_um2,410751
demod,core_area_um2,4.1056e+06
demod,die_area_um2,4.13888e+06
demod,excepted_endpoints,5672
demod,exceptions,19
demod,hold_slack_ns,0.036738
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,97.8575
demod,setup_slack_ns,0.154468
demod,synth_cells,21710
demod,timed_endpoints,26356
demod,wire_length_um,1.54536e+06
demod_eco,bench_block_cycles,32768
demod_eco,bench_cycles,100601
demod_eco,bench_first_word_ns,673714
demod_eco,bench_window_end_ns,192033
demod_eco,bench_window_start_ns,25053
demod_eco,cell_area_um2,392319
demod_eco,core_area_um2,4.1056e+06
demod_eco,die_area_um2,4.13888e+06
demod_eco,excepted_endpoints,5838
demod_eco,exceptions,19
demod_eco,hold_slack_ns,0.056719
demod_eco,max_delays_ns,67.5
demod_eco,period_ns,7.5
demod_eco,power_mw,109.453
demod_eco,setup_slack_ns,0.284653
demod_eco,synth_cells,23674
demod_eco,timed_endpoints,26331
demod_eco,wire_length_um,1.53332e+06
fiber,bench_slot_cycles,16
fiber,bench_slot_latency,13
fiber,bench_window_end_ns,48264
fiber,bench_window_start_ns,44177
fiber,cell_area_um2,256699
fiber,core_area_um2,572886
fiber,die_area_um2,600385
fiber,excepted_endpoints,0
fiber,exceptions,5
fiber,hold_slack_ns,0.051203
fiber,period_ns,7.5
fiber,power_mw,26.571
fiber,setup_slack_ns,0.141733
fiber,synth_cells,16983
fiber,timed_endpoints,15638
fiber,wire_length_um,867862
