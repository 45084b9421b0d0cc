# A bad input of the flat timing check: a port budget counted from the mean
# clock arrival of a virtual clock, which reaches no register, so that no
# reference pin can be found for it.

source /opt/signoff/sdc.tcl

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
create_clock -name board -period 1250

set board [at_mean_arrival board]
set_input_delay {*}$board -max 440 [get_ports ack_valid]
