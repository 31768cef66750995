name,figure,value
slice,bench_accept_pct,99.8
slice,bench_cycles,2494
slice,bench_stripe_cycles,134.2
slice,bench_stripe_stall_cycles,0
slice,cell_area_um2,4196.85
slice,core_area_um2,20407.3
slice,die_area_um2,21041.9
slice,excepted_endpoints,3668
slice,exceptions,20
slice,hold_slack_ns,0.006635
slice,max_delays_ns,1.111
slice,period_ns,1.111
slice,power_mw,52.4556
slice,setup_slack_ns,0.059261
slice,synth_cells,21829
slice,timed_endpoints,37881
slice,wire_length_um,252526
top,bench_accept_pct,99.8
top,bench_cycles,2494
top,bench_stripe_cycles,134.2
top,bench_stripe_stall_cycles,0
top,cell_area_um2,3521.77
top,core_area_um2,232229
top,die_area_um2,234548
top,excepted_endpoints,576
top,exceptions,21
top,hold_slack_ns,0.019445
top,max_delays_ns,1.111
top,period_ns,1.111
top,power_mw,426.556
top,setup_slack_ns,0.029693
top,stripe_cycles_less_stalls,134.2
top,synth_cells,6507
top,timed_endpoints,23066
top,wire_length_um,1.53368e+06
