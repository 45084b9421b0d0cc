name,figure,value
scb_slice,bench_ack_rate_pct,100
scb_slice,bench_ack_to_rtx_cycles,14
scb_slice,bench_slice_op_rate_pct,49.6
scb_slice,cell_area_um2,7057.78
scb_slice,core_area_um2,27522.4
scb_slice,die_area_um2,27522.4
scb_slice,excepted_endpoints,0
scb_slice,exceptions,2
scb_slice,hold_slack_ns,0.008283
scb_slice,period_ns,1.25
scb_slice,power_mw,30.485
scb_slice,setup_slack_ns,0.039147
scb_slice,synth_cells,38248
scb_slice,timed_endpoints,28818
scb_slice,wire_length_um,523424
scb_slice_strip,bench_ack_rate_pct,100
scb_slice_strip,bench_ack_to_rtx_cycles,14
scb_slice_strip,bench_slice_op_rate_pct,49.6
scb_slice_strip,cell_area_um2,7247.37
scb_slice_strip,core_area_um2,25539.1
scb_slice_strip,die_area_um2,25539.1
scb_slice_strip,excepted_endpoints,0
scb_slice_strip,exceptions,2
scb_slice_strip,hold_slack_ns,0.004245
scb_slice_strip,period_ns,1.25
scb_slice_strip,power_mw,30.5983
scb_slice_strip,setup_slack_ns,0.058951
scb_slice_strip,synth_cells,38248
scb_slice_strip,timed_endpoints,28818
scb_slice_strip,wire_length_um,546146
scb_top,bench_ack_rate_pct,100
scb_top,bench_ack_to_rtx_cycles,14
scb_top,bench_slice_op_rate_pct,49.6
scb_top,cell_area_um2,4829.01
scb_top,core_area_um2,64780.7
scb_top,die_area_um2,289877
scb_top,excepted_endpoints,272
scb_top,exceptions,14
scb_top,hold_slack_ns,0.010298
scb_top,max_delays_ns,21.25
scb_top,period_ns,1.25
scb_top,power_mw,252.396
scb_top,setup_slack_ns,0.108636
scb_top,synth_cells,12912
scb_top,timed_endpoints,31426
scb_top,wire_length_um,1.00263e+06
