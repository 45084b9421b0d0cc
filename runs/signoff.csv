name,figure,value
scb_slice,bench_ack_rate_pct,100
scb_slice,bench_ack_to_rtx_cycles,14
scb_slice,bench_slice_op_rate_pct,49.6
scb_slice,cell_area_um2,7214.99
scb_slice,core_area_um2,27522.4
scb_slice,die_area_um2,27522.4
scb_slice,excepted_endpoints,0
scb_slice,exceptions,2
scb_slice,hold_slack_ns,0.008312
scb_slice,period_ns,1.25
scb_slice,power_mw,30.407
scb_slice,setup_slack_ns,0.040653
scb_slice,synth_cells,38387
scb_slice,timed_endpoints,28818
scb_slice,wire_length_um,525795
scb_slice_strip,bench_ack_rate_pct,100
scb_slice_strip,bench_ack_to_rtx_cycles,14
scb_slice_strip,bench_slice_op_rate_pct,49.6
scb_slice_strip,cell_area_um2,7170.04
scb_slice_strip,core_area_um2,25539.1
scb_slice_strip,die_area_um2,25539.1
scb_slice_strip,excepted_endpoints,0
scb_slice_strip,exceptions,2
scb_slice_strip,hold_slack_ns,0.00833
scb_slice_strip,period_ns,1.25
scb_slice_strip,power_mw,30.4803
scb_slice_strip,setup_slack_ns,0.08322
scb_slice_strip,synth_cells,38387
scb_slice_strip,timed_endpoints,28818
scb_slice_strip,wire_length_um,519135
scb_top,bench_ack_rate_pct,100
scb_top,bench_ack_to_rtx_cycles,14
scb_top,bench_slice_op_rate_pct,49.6
scb_top,cell_area_um2,4828.71
scb_top,core_area_um2,64780.7
scb_top,die_area_um2,289877
scb_top,excepted_endpoints,272
scb_top,exceptions,14
scb_top,hold_slack_ns,0.013462
scb_top,max_delays_ns,21.25
scb_top,period_ns,1.25
scb_top,power_mw,251.618
scb_top,setup_slack_ns,0.144411
scb_top,synth_cells,12912
scb_top,timed_endpoints,31426
scb_top,wire_length_um,1.00876e+06
scb_top_strip,bench_ack_rate_pct,100
scb_top_strip,bench_ack_to_rtx_cycles,14
scb_top_strip,bench_slice_op_rate_pct,49.6
scb_top_strip,cell_area_um2,6073.66
scb_top_strip,core_area_um2,64780.7
scb_top_strip,die_area_um2,273846
scb_top_strip,excepted_endpoints,272
scb_top_strip,exceptions,14
scb_top_strip,hold_slack_ns,0.011258
scb_top_strip,max_delays_ns,21.25
scb_top_strip,period_ns,1.25
scb_top_strip,power_mw,252.105
scb_top_strip,setup_slack_ns,0.102444
scb_top_strip,synth_cells,12912
scb_top_strip,timed_endpoints,31426
scb_top_strip,wire_length_um,1.00376e+06
