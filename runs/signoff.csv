name,figure,value
tlsrx_lane,bench_aes128_gbps,108.34
tlsrx_lane,bench_holdoff_cycles,24682
tlsrx_lane,bench_holdoff_max_cycles,11157
tlsrx_lane,cell_area_um2,7149.24
tlsrx_lane,core_area_um2,33590
tlsrx_lane,die_area_um2,34438.3
tlsrx_lane,excepted_endpoints,0
tlsrx_lane,exceptions,2
tlsrx_lane,hold_slack_ns,0.006754
tlsrx_lane,period_ns,0.9433
tlsrx_lane,power_mw,62.6353
tlsrx_lane,setup_slack_ns,0.010283
tlsrx_lane,synth_cells,46486
tlsrx_lane,timed_endpoints,35344
tlsrx_lane,wire_length_um,643895
