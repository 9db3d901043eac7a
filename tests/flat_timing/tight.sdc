# tiny_top, a mode that misses setup at the slow corner and hold at the fast one

create_clock -name clk -period 0.5 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 1.00 [get_clocks clk]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock clk 0.1 [get_ports {in_a rst_n}]
set_output_delay -clock clk 0.1 [get_ports out_y]
