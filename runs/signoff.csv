name,figure,value
erg_engine,bench_echo_samples_per_kcycle,1000
erg_engine,bench_latency_cycles,8430
erg_engine,bench_targets_per_symbol,4
erg_engine,cell_area_um2,5699.51
erg_engine,core_area_um2,16844.2
erg_engine,die_area_um2,17409.5
erg_engine,excepted_endpoints,36
erg_engine,exceptions,14
erg_engine,hold_slack_ns,0.009003
erg_engine,max_delays_ns,10.943
erg_engine,period_ns,0.943
erg_engine,power_mw,17.0517
erg_engine,setup_slack_ns,0.028661
erg_engine,synth_cells,32111
erg_engine,timed_endpoints,21960
erg_engine,wire_length_um,267605
erg_engine_b0,bench_echo_samples_per_kcycle,1000
erg_engine_b0,bench_latency_cycles,8430
erg_engine_b0,bench_targets_per_symbol,4
erg_engine_b0,cell_area_um2,5699.51
erg_engine_b0,core_area_um2,16844.2
erg_engine_b0,die_area_um2,17409.5
erg_engine_b0,excepted_endpoints,40
erg_engine_b0,exceptions,14
erg_engine_b0,hold_slack_ns,0.009003
erg_engine_b0,max_delays_ns,10.943
erg_engine_b0,period_ns,0.943
erg_engine_b0,power_mw,17.0518
erg_engine_b0,setup_slack_ns,0.028661
erg_engine_b0,synth_cells,32067
erg_engine_b0,timed_endpoints,21964
erg_engine_b0,wire_length_um,267657
erg_engine_compact,bench_echo_samples_per_kcycle,1000
erg_engine_compact,bench_latency_cycles,8430
erg_engine_compact,bench_targets_per_symbol,4
erg_engine_compact,cell_area_um2,4589.99
erg_engine_compact,core_area_um2,14539.1
erg_engine_compact,die_area_um2,15064.7
erg_engine_compact,excepted_endpoints,36
erg_engine_compact,exceptions,14
erg_engine_compact,hold_slack_ns,0.007017
erg_engine_compact,max_delays_ns,10.943
erg_engine_compact,period_ns,0.943
erg_engine_compact,power_mw,17.5078
erg_engine_compact,setup_slack_ns,0.021892
erg_engine_compact,synth_cells,25982
erg_engine_compact,timed_endpoints,19076
erg_engine_compact,wire_length_um,232987
erg_engine_compact_b0,bench_echo_samples_per_kcycle,1000
erg_engine_compact_b0,bench_latency_cycles,8430
erg_engine_compact_b0,bench_targets_per_symbol,4
erg_engine_compact_b0,cell_area_um2,4589.99
erg_engine_compact_b0,core_area_um2,14539.1
erg_engine_compact_b0,die_area_um2,15064.7
erg_engine_compact_b0,excepted_endpoints,40
erg_engine_compact_b0,exceptions,14
erg_engine_compact_b0,hold_slack_ns,0.007017
erg_engine_compact_b0,max_delays_ns,10.943
erg_engine_compact_b0,period_ns,0.943
erg_engine_compact_b0,power_mw,17.5078
erg_engine_compact_b0,setup_slack_ns,0.021892
erg_engine_compact_b0,synth_cells,25406
erg_engine_compact_b0,timed_endpoints,19080
erg_engine_compact_b0,wire_length_um,233046
erg_engine_fast,bench_echo_samples_per_kcycle,1000
erg_engine_fast,bench_latency_cycles,8430
erg_engine_fast,bench_targets_per_symbol,4
erg_engine_fast,cell_area_um2,5777.72
erg_engine_fast,core_area_um2,16844.2
erg_engine_fast,die_area_um2,17409.5
erg_engine_fast,excepted_endpoints,36
erg_engine_fast,exceptions,14
erg_engine_fast,hold_slack_ns,0.00217
erg_engine_fast,max_delays_ns,10.87
erg_engine_fast,period_ns,0.87
erg_engine_fast,power_mw,18.1681
erg_engine_fast,setup_slack_ns,0.004982
erg_engine_fast,synth_cells,32935
erg_engine_fast,timed_endpoints,21960
erg_engine_fast,wire_length_um,264197
erg_engine_fast_b0,bench_echo_samples_per_kcycle,1000
erg_engine_fast_b0,bench_latency_cycles,8430
erg_engine_fast_b0,bench_targets_per_symbol,4
erg_engine_fast_b0,cell_area_um2,5777.72
erg_engine_fast_b0,core_area_um2,16844.2
erg_engine_fast_b0,die_area_um2,17409.5
erg_engine_fast_b0,excepted_endpoints,40
erg_engine_fast_b0,exceptions,14
erg_engine_fast_b0,hold_slack_ns,0.00217
erg_engine_fast_b0,max_delays_ns,10.87
erg_engine_fast_b0,period_ns,0.87
erg_engine_fast_b0,power_mw,18.1682
erg_engine_fast_b0,setup_slack_ns,0.004982
erg_engine_fast_b0,synth_cells,33197
erg_engine_fast_b0,timed_endpoints,21964
erg_engine_fast_b0,wire_length_um,264229
houlton_erg,bench_echo_samples_per_kcycle,1000
houlton_erg,bench_latency_cycles,8430
houlton_erg,bench_targets_per_symbol,4
houlton_erg,cell_area_um2,2085.46
houlton_erg,core_area_um2,174019
houlton_erg,die_area_um2,177864
houlton_erg,excepted_endpoints,2300
houlton_erg,exceptions,14
houlton_erg,hold_slack_ns,0.009606
houlton_erg,max_delays_ns,10.943
houlton_erg,period_ns,0.943
houlton_erg,power_mw,139.63
houlton_erg,setup_slack_ns,0
houlton_erg,synth_cells,7288
houlton_erg,timed_endpoints,13986
houlton_erg,wire_length_um,206816
houlton_erg_b0,bench_echo_samples_per_kcycle,1000
houlton_erg_b0,bench_latency_cycles,8430
houlton_erg_b0,bench_targets_per_symbol,4
houlton_erg_b0,cell_area_um2,2085.46
houlton_erg_b0,core_area_um2,174019
houlton_erg_b0,die_area_um2,177864
houlton_erg_b0,excepted_endpoints,2300
houlton_erg_b0,exceptions,14
houlton_erg_b0,hold_slack_ns,0.009606
houlton_erg_b0,max_delays_ns,10.943
houlton_erg_b0,period_ns,0.943
houlton_erg_b0,power_mw,139.635
houlton_erg_b0,setup_slack_ns,0
houlton_erg_b0,synth_cells,7301
houlton_erg_b0,timed_endpoints,13986
houlton_erg_b0,wire_length_um,206816
houlton_erg_compact,bench_echo_samples_per_kcycle,1000
houlton_erg_compact,bench_latency_cycles,8430
houlton_erg_compact,bench_targets_per_symbol,4
houlton_erg_compact,cell_area_um2,2226.66
houlton_erg_compact,core_area_um2,153030
houlton_erg_compact,die_area_um2,156638
houlton_erg_compact,excepted_endpoints,2300
houlton_erg_compact,exceptions,14
houlton_erg_compact,hold_slack_ns,0.009007
houlton_erg_compact,max_delays_ns,10.943
houlton_erg_compact,period_ns,0.943
houlton_erg_compact,power_mw,143.331
houlton_erg_compact,setup_slack_ns,0
houlton_erg_compact,synth_cells,7430
houlton_erg_compact,timed_endpoints,13994
houlton_erg_compact,wire_length_um,198675
houlton_erg_compact_b0,bench_echo_samples_per_kcycle,1000
houlton_erg_compact_b0,bench_latency_cycles,8430
houlton_erg_compact_b0,bench_targets_per_symbol,4
houlton_erg_compact_b0,cell_area_um2,2226.66
houlton_erg_compact_b0,core_area_um2,153030
houlton_erg_compact_b0,die_area_um2,156638
houlton_erg_compact_b0,excepted_endpoints,2300
houlton_erg_compact_b0,exceptions,14
houlton_erg_compact_b0,hold_slack_ns,0.009007
houlton_erg_compact_b0,max_delays_ns,10.943
houlton_erg_compact_b0,period_ns,0.943
houlton_erg_compact_b0,power_mw,143.336
houlton_erg_compact_b0,setup_slack_ns,0
houlton_erg_compact_b0,synth_cells,7288
houlton_erg_compact_b0,timed_endpoints,13994
houlton_erg_compact_b0,wire_length_um,198675
houlton_erg_fast,bench_echo_samples_per_kcycle,1000
houlton_erg_fast,bench_latency_cycles,8430
houlton_erg_fast,bench_targets_per_symbol,4
houlton_erg_fast,cell_area_um2,2198.15
houlton_erg_fast,core_area_um2,174019
houlton_erg_fast,die_area_um2,177864
houlton_erg_fast,excepted_endpoints,2252
houlton_erg_fast,exceptions,16
houlton_erg_fast,hold_slack_ns,0.01231
houlton_erg_fast,max_delays_ns,11.69
houlton_erg_fast,period_ns,0.87
houlton_erg_fast,power_mw,148.93
houlton_erg_fast,setup_slack_ns,0
houlton_erg_fast,synth_cells,7416
houlton_erg_fast,timed_endpoints,13990
houlton_erg_fast,wire_length_um,209842
houlton_erg_fast_b0,bench_echo_samples_per_kcycle,1000
houlton_erg_fast_b0,bench_latency_cycles,8430
houlton_erg_fast_b0,bench_targets_per_symbol,4
houlton_erg_fast_b0,cell_area_um2,2198.15
houlton_erg_fast_b0,core_area_um2,174019
houlton_erg_fast_b0,die_area_um2,177864
houlton_erg_fast_b0,excepted_endpoints,2252
houlton_erg_fast_b0,exceptions,16
houlton_erg_fast_b0,hold_slack_ns,0.01231
houlton_erg_fast_b0,max_delays_ns,11.69
houlton_erg_fast_b0,period_ns,0.87
houlton_erg_fast_b0,power_mw,148.937
houlton_erg_fast_b0,setup_slack_ns,0
houlton_erg_fast_b0,synth_cells,7399
houlton_erg_fast_b0,timed_endpoints,13990
houlton_erg_fast_b0,wire_length_um,209843
