name,figure,value
mer_analyzer,bench_input_stall_cycles,0
mer_analyzer,bench_summary_latency_cycles,12
mer_analyzer,bench_symbol_cycles,2048
mer_analyzer,cell_area_um2,1.13642e+06
mer_analyzer,core_area_um2,7.65604e+06
mer_analyzer,die_area_um2,7.881e+06
mer_analyzer,excepted_endpoints,12436
mer_analyzer,exceptions,16
mer_analyzer,hold_slack_ns,0.056769
mer_analyzer,max_delays_ns,9.7
mer_analyzer,period_ns,9.76562
mer_analyzer,power_mw,54.425
mer_analyzer,setup_slack_ns,0.028813
mer_analyzer,synth_cells,72712
mer_analyzer,timed_endpoints,39631
mer_analyzer,wire_length_um,4.64207e+06
