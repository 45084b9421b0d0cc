create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk -max 625 [get_ports ack_window*]
