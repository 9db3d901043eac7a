# tiny_top, a mode whose constraints stop on a misspelt command

create_clock -name clk -period 4.0 [get_ports clk]
set_input_dealy -clock clk 0.5 [get_ports in_a]
