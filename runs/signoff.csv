name,figure,value
mle_tile,cell_area_um2,5359.84
mle_tile,core_area_um2,8894.53
mle_tile,die_area_um2,9332.51
mle_tile,excepted_endpoints,0
mle_tile,exceptions,3
mle_tile,hold_slack_ns,0.004577
mle_tile,period_ns,0.888
mle_tile,power_mw,27.3617
mle_tile,setup_slack_ns,0.001564
mle_tile,synth_cells,33113
mle_tile,timed_endpoints,40863
mle_tile,wire_length_um,213733
mle_top,bench_headers_per_kcycle,375
mle_top,bench_mbist_cycles,2736
mle_top,bench_mbist_cycles_ahb,2598
mle_top,bench_mbist_cycles_tap,2736
mle_top,bench_sustained_from_ns,16867.1
mle_top,bench_sustained_to_ns,17776.4
mle_top,cell_area_um2,4905.6
mle_top,core_area_um2,104523
mle_top,die_area_um2,106335
mle_top,excepted_endpoints,3954
mle_top,exceptions,29
mle_top,hold_slack_ns,0.002246
mle_top,max_delays_ns,42.12
mle_top,period_ns,0.888
mle_top,power_mw,263.088
mle_top,setup_slack_ns,0.005813
mle_top,synth_cells,23052
mle_top,timed_endpoints,84899
mle_top,wire_length_um,530481
