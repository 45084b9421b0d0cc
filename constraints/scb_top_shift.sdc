# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

set core_period 20000
set mgmt_period 20000

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mgmt_clk
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 150 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# scan_en is high through the whole shift, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the slices have a typical view alone, so flat timing
# derates them twice as much as the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# scan, chains 0 to 16 on clk and chain 17 on mgmt_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max 5000 [get_ports {scan_in[17]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$mgmt -max 5000 [get_ports {scan_out[17]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[17]}]

# core ports, held by the tester during shift
set core_inputs [get_ports {ack_valid ack_index[*] ack_cum[*] ack_sack_start[*] ack_sack_end[*] ack_sack_count[*] ack_dup tx_valid tx_index[*] tx_seq_end[*] tx_op[*] tx_smss[*] tx_tag[*] rtx_ready pipe_ready}]
set core_outputs [get_ports {ack_ready tx_ready rtx_valid rtx_index[*] rtx_start[*] rtx_length[*] rtx_rule3 rtx_tag[*] pipe_valid pipe_index[*] pipe_value[*] pipe_tag[*]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$mgmt -max 5000 $reg_inputs
set_input_delay {*}$mgmt -min 0 $reg_inputs
set_output_delay {*}$mgmt -max 5000 $reg_outputs
set_output_delay {*}$mgmt -min 0 $reg_outputs

# resets
# rst_n and mgmt_rst_n are asserted asynchronously and reach the logic only
# through scb_sync chains, bounded by one clk period; hold has no meaning for
# an asynchronous edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# clock domain crossings
# clk and mgmt_clk are asynchronous. The functional crossings stay bounded by
# one clk period in shift too, and their hold check is dropped because no
# common edge defines it. The chains themselves never cross.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
