name,figure,value
fluke_rx,bench_cycles_per_word,12
fluke_rx,bench_offset_latency_cycles,3186
fluke_rx,bench_virus_from_ns,6.44758e+06
fluke_rx,cell_area_um2,1.46544e+06
fluke_rx,core_area_um2,3.27139e+06
fluke_rx,die_area_um2,6.40596e+06
fluke_rx,excepted_endpoints,884
fluke_rx,exceptions,7
fluke_rx,hold_slack_ns,0.050886
fluke_rx,max_delays_ns,8.474
fluke_rx,period_ns,8.474
fluke_rx,power_mw,81.053
fluke_rx,setup_slack_ns,0.228479
fluke_rx,synth_cells,138920
fluke_rx,timed_endpoints,51965
fluke_rx,wire_length_um,4.07159e+06
