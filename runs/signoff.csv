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
