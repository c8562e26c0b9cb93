name,figure,value
mer_analyzer,bench_input_stall_cycles,0
mer_analyzer,bench_stream_end_ns,580039
mer_analyzer,bench_stream_start_ns,412835
mer_analyzer,bench_summary_latency_cycles,12
mer_analyzer,bench_symbol_cycles,2048
mer_analyzer,cell_area_um2,1.17164e+06
mer_analyzer,core_area_um2,7.65604e+06
mer_analyzer,die_area_um2,7.881e+06
mer_analyzer,excepted_endpoints,12438
mer_analyzer,exceptions,16
mer_analyzer,hold_slack_ns,0.080425
mer_analyzer,max_delays_ns,9.7
mer_analyzer,period_ns,9.76562
mer_analyzer,power_mw,74.7866
mer_analyzer,setup_slack_ns,0.143088
mer_analyzer,synth_cells,72649
mer_analyzer,timed_endpoints,39765
mer_analyzer,wire_length_um,4.62503e+06
