# tiny_top, a mode whose constraints cannot be read

create_clock -name clk -period 4.0 [get_ports clk]
set_input_delay -clock clk 0.5 [get_ports no_such_port]
