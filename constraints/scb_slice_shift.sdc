# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 20000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held high for the whole shift, so every flop takes scan_in
# and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view alone, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# A quarter of the shift period is left outside the slice, as at the top.
set outside [at_mean_arrival clk]

# reset, configuration and credits
set_input_delay {*}$outside -max 5000 [get_ports {rst_n cfg_rule3_en credit_rtx credit_pipe}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_rule3_en credit_rtx credit_pipe}]

# ACK and transmit events
set_input_delay {*}$outside -max 5000 [get_ports {ack_* tx_*}]
set_input_delay {*}$outside -min 0 [get_ports {ack_* tx_*}]

# debug reads and counter increments
set_input_delay {*}$outside -max 5000 [get_ports {dbg_valid dbg_index* dbg_word* dbg_lane*}]
set_input_delay {*}$outside -min 0 [get_ports {dbg_valid dbg_index* dbg_word* dbg_lane*}]
set_output_delay {*}$outside -max 5000 [get_ports {dbg_rdata* dbg_ack_* dbg_tx_closed dbg_block_ignored*}]
set_output_delay {*}$outside -min 0 [get_ports {dbg_rdata* dbg_ack_* dbg_tx_closed dbg_block_ignored*}]

# retransmit requests, pipe updates and admission credits
set_output_delay {*}$outside -max 5000 [get_ports {rtx_* pipe_* credit_return credit_ready}]
set_output_delay {*}$outside -min 0 [get_ports {rtx_* pipe_* credit_return credit_ready}]

# scan
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
