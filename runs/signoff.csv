name,figure,value
kkrx_slice,bench_symbols_per_cycle,2
kkrx_slice,cell_area_um2,16478.3
kkrx_slice,core_area_um2,34504.2
kkrx_slice,die_area_um2,35517.2
kkrx_slice,excepted_endpoints,6802
kkrx_slice,exceptions,15
kkrx_slice,hold_slack_ns,0.009909
kkrx_slice,max_delays_ns,3.4
kkrx_slice,period_ns,0.8
kkrx_slice,power_mw,90.8647
kkrx_slice,setup_slack_ns,0.012355
kkrx_slice,synth_cells,117791
kkrx_slice,timed_endpoints,56254
kkrx_slice,wire_length_um,544731
