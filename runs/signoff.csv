name,figure,value
erg_engine,bench_echo_samples_per_kcycle,1000
erg_engine,bench_latency_cycles,8430
erg_engine,bench_targets_per_symbol,4
erg_engine,cell_area_um2,5676.5
erg_engine,core_area_um2,16839.9
erg_engine,die_area_um2,17409.2
erg_engine,excepted_endpoints,36
erg_engine,exceptions,14
erg_engine,hold_slack_ns,0.008319
erg_engine,max_delays_ns,10.943
erg_engine,period_ns,0.943
erg_engine,power_mw,17.0722
erg_engine,setup_slack_ns,0.038086
erg_engine,synth_cells,32111
erg_engine,timed_endpoints,21904
erg_engine,wire_length_um,288651
houlton_erg,bench_echo_samples_per_kcycle,1000
houlton_erg,bench_latency_cycles,8430
houlton_erg,bench_targets_per_symbol,4
houlton_erg,cell_area_um2,2303.63
houlton_erg,core_area_um2,174176
houlton_erg,die_area_um2,177902
houlton_erg,excepted_endpoints,2296
houlton_erg,exceptions,14
houlton_erg,hold_slack_ns,0.008606
houlton_erg,max_delays_ns,10.943
houlton_erg,period_ns,0.943
houlton_erg,power_mw,140.46
houlton_erg,setup_slack_ns,0.085941
houlton_erg,synth_cells,7375
houlton_erg,timed_endpoints,14154
houlton_erg,wire_length_um,227649
