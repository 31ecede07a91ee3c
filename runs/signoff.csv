name,figure,value
acu,bench_cycles,6847
acu,bench_throughput_permille,1000
acu,cell_area_um2,4106.7
acu,core_area_um2,225558
acu,die_area_um2,226357
acu,excepted_endpoints,308
acu,exceptions,10
acu,hold_slack_ns,0.010618
acu,max_delays_ns,1
acu,period_ns,1.176
acu,power_mw,408.323
acu,setup_slack_ns,0.02345
acu,synth_cells,22534
acu,timed_endpoints,23888
acu,wire_length_um,752568
acu_drain,bench_cycles,6881
acu_drain,bench_throughput_permille,1000
acu_drain,cell_area_um2,4106.7
acu_drain,core_area_um2,225558
acu_drain,die_area_um2,226357
acu_drain,excepted_endpoints,308
acu_drain,exceptions,10
acu_drain,hold_slack_ns,0.010622
acu_drain,max_delays_ns,1
acu_drain,period_ns,1.176
acu_drain,power_mw,408.364
acu_drain,setup_slack_ns,0.015319
acu_drain,synth_cells,22879
acu_drain,timed_endpoints,23912
acu_drain,wire_length_um,754906
acu_slice,bench_cycles,6847
acu_slice,bench_throughput_permille,1000
acu_slice,cell_area_um2,5784.56
acu_slice,core_area_um2,15402.1
acu_slice,die_area_um2,15553.9
acu_slice,excepted_endpoints,944
acu_slice,exceptions,22
acu_slice,hold_slack_ns,0.011918
acu_slice,max_delays_ns,2.8
acu_slice,period_ns,1.176
acu_slice,power_mw,45.4666
acu_slice,setup_slack_ns,0.029342
acu_slice,synth_cells,40624
acu_slice,timed_endpoints,26721
acu_slice,wire_length_um,280110
acu_slice_trial,bench_cycles,6847
acu_slice_trial,bench_throughput_permille,1000
acu_slice_trial,cell_area_um2,5784.56
acu_slice_trial,core_area_um2,15402.1
acu_slice_trial,die_area_um2,15553.9
acu_slice_trial,excepted_endpoints,944
acu_slice_trial,exceptions,22
acu_slice_trial,hold_slack_ns,0.011918
acu_slice_trial,max_delays_ns,2.8
acu_slice_trial,period_ns,1.176
acu_slice_trial,power_mw,45.4666
acu_slice_trial,setup_slack_ns,0.029342
acu_slice_trial,synth_cells,40624
acu_slice_trial,timed_endpoints,26721
acu_slice_trial,wire_length_um,280120
