name,figure,value
fluke_rx,bench_cycles_per_word,12
fluke_rx,bench_offset_latency_cycles,3183
fluke_rx,bench_virus_from_ns,6.44758e+06
fluke_rx,cell_area_um2,1.46738e+06
fluke_rx,core_area_um2,3.27052e+06
fluke_rx,die_area_um2,6.40596e+06
fluke_rx,excepted_endpoints,874
fluke_rx,exceptions,7
fluke_rx,hold_slack_ns,0.05009
fluke_rx,max_delays_ns,8.474
fluke_rx,period_ns,8.474
fluke_rx,power_mw,89.7576
fluke_rx,setup_slack_ns,0.06056
fluke_rx,synth_cells,135826
fluke_rx,timed_endpoints,51420
fluke_rx,wire_length_um,4.03051e+06
