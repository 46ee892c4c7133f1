name,figure,value
ilm_expansion,bench_config_slots_lost,1
ilm_expansion,bench_cycles,1107
ilm_expansion,bench_headers_per_cycle,4
ilm_expansion,bench_latency_cycles,16
ilm_expansion,cell_area_um2,6268
ilm_expansion,core_area_um2,17171.6
ilm_expansion,die_area_um2,17323
ilm_expansion,excepted_endpoints,0
ilm_expansion,exceptions,2
ilm_expansion,hold_slack_ns,0.001667
ilm_expansion,period_ns,0.888
ilm_expansion,power_mw,67.9762
ilm_expansion,setup_slack_ns,0.002594
ilm_expansion,synth_cells,27485
ilm_expansion,timed_endpoints,76807
ilm_expansion,wire_length_um,299174
ilm_slice,bench_config_slots_lost,1
ilm_slice,bench_cycles,1107
ilm_slice,bench_headers_per_cycle,4
ilm_slice,bench_latency_cycles,16
ilm_slice,cell_area_um2,1895.39
ilm_slice,core_area_um2,6972.04
ilm_slice,die_area_um2,7057.11
ilm_slice,excepted_endpoints,0
ilm_slice,exceptions,2
ilm_slice,hold_slack_ns,0.003436
ilm_slice,period_ns,0.888
ilm_slice,power_mw,42.7945
ilm_slice,setup_slack_ns,0.004296
ilm_slice,synth_cells,8953
ilm_slice,timed_endpoints,21898
ilm_slice,wire_length_um,106116
pilica_ilm,bench_config_slots_lost,1
pilica_ilm,bench_cycles,1107
pilica_ilm,bench_headers_per_cycle,4
pilica_ilm,bench_latency_cycles,16
pilica_ilm,cell_area_um2,3224.79
pilica_ilm,core_area_um2,56684.3
pilica_ilm,die_area_um2,56942.7
pilica_ilm,excepted_endpoints,6
pilica_ilm,exceptions,4
pilica_ilm,hold_slack_ns,-0.013524
pilica_ilm,max_delays_ns,0.4
pilica_ilm,period_ns,0.888
pilica_ilm,power_mw,268.871
pilica_ilm,setup_slack_ns,-0.046305
pilica_ilm,synth_cells,11486
pilica_ilm,timed_endpoints,45132
pilica_ilm,wire_length_um,646720
