# tiny_top, functional mode, in the units of the sign-off's effective SDC (ns, fF, kohm):
# func.sdc with its output load written in fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 4.0 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# Port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.0 [get_ports {in_a rst_n}]
set_input_delay {*}$outside -min 0.2 [get_ports {in_a rst_n}]
set_output_delay {*}$outside -max 1.0 [get_ports out_y]
set_output_delay {*}$outside -min 0.0 [get_ports out_y]
