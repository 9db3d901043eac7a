# napoli_dsc, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 8.4 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_link -period 11.111 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.3 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks jtag_tck]

# Test controls
# Test mode off: the reset and clock-gate test bypasses are not timed here.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low: every scan flop takes D, and shift mode times the chains.
set_case_analysis 0 [get_ports test_scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets, from the mean clock arrival at the registers
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]
set jtag_outside [at_mean_arrival jtag_tck]

# Link stream
set_input_delay {*}$link_outside -max 4.4 [get_ports {link_valid link_data[*] link_last}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {link_valid link_data[*] link_last}]
set_output_delay {*}$link_outside -max 3.8 [get_ports link_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports link_ready]

# Pixel lanes
set_output_delay {*}$core_outside -max 3.8 [get_ports {pix_valid[*] pix_data[*] pix_line_start[*] pix_frame_start[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pix_valid[*] pix_data[*] pix_line_start[*] pix_frame_start[*]}]

# Status
set_output_delay {*}$core_outside -max 3.8 [get_ports irq_stream_error]
set_output_delay {*}$core_outside -min 0.0 [get_ports irq_stream_error]

# JTAG
# TDO leaves on the falling edge of TCK and is taken on the next rising one.
# The TAP's reset is timed like TMS, since TMS is held high while it is
# released.
set_input_delay {*}$jtag_outside -max 15.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$jtag_outside -min 0.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay {*}$jtag_outside -max 15.0 [get_ports jtag_tdo]
set_output_delay {*}$jtag_outside -min 0.0 [get_ports jtag_tdo]

# Scan chains, idle here, at the functional budget of their clock
# Bits 15:0 are the partitions' chains and 20:16 the top's own, all on
# clk_core. Bit 21 is the top's chain on clk_link.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
  scan_out[20]}]
set_input_delay {*}$core_outside -max 4.4 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.8 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max 4.4 [get_ports {scan_in[21]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$link_outside -max 3.8 [get_ports {scan_out[21]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[21]}]

# Asynchronous resets
# The core and link resets are released at any time and reach only the
# reset synchronizers, which take the release through two flops. They have
# no clock, so no input delay: an input delay against the mean clock
# arrival would add the tree's latency to the bound below. The bound keeps
# the assertion within one core clock.
set_max_delay 8.4 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# The release may come in any phase of the clock, so removal is not checked.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# Clock domain crossings
# Every path between two clocks ends in a two-flop synchronizer, on a Gray
# pointer or a single bit, or is link FIFO data read behind a synchronized
# write pointer. One core period bounds the skew between the bits of a
# pointer and the age of the data, whatever the clocks' phase.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Write pointer and FIFO data into the core side, in any phase, so no hold.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Read pointer, reset and traffic stop into the link side, see above.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# Synchronized crossing, no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# BIST status and error counts (Gray) into the TAP, see above.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks jtag_tck]
# Synchronized crossing, no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks jtag_tck]
# link_ready into the TAP's status register, see above.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks jtag_tck]
# Synchronized crossing, no hold relation.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks jtag_tck]
# BIST start request from the TAP, see above.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core]
# Synchronized crossing, no hold relation.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_core]
