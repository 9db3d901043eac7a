# Signal pins of the top

source $::env(COMMON_FLOW)/floorplan_helpers.tcl
source $::env(TOP_FLOW_DIR)/top_utils.tcl

set layer Metal3
set pitch [expr {4 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
lassign [core_edges] core_llx core_lly core_urx core_ury

# Patterns for single bits of a bus
proc bits {name first last} {
  set patterns {}
  for {set b $first} {$b <= $last} {incr b} {
    lappend patterns "$name\\\[$b\\\]"
  }
  return $patterns
}

# West edge, middle group, bottom up
# Centred on the middle of the stack, where the link FIFO, parser and dealer
# sit.
set west_ports [concat {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo test_mode test_scan_en} \
  [bits scan_in 16 21] [bits scan_out 16 21] \
  {clk_link link_rst_n link_valid link_ready link_last link_data*} \
  {clk_core core_rst_n irq_stream_error}]
set west_count [llength [port_names $west_ports]]
set middle [expr {($core_lly + $core_ury) / 2}]
place_edge_pins west $layer [expr {$middle - $west_count * $pitch / 2}] $pitch $west_ports

# West edge, partition scan chains
# The chains pass straight through, so their pins are level with their
# partition.
for {set i 0} {$i < 4} {incr i} {
  set slice [instance_box [find_instance u_slice$i]]
  set ports [concat [bits scan_in [expr {4 * $i}] [expr {4 * $i + 3}]] \
    [bits scan_out [expr {4 * $i}] [expr {4 * $i + 3}]]]
  set slice_middle [expr {([lindex $slice 1] + [lindex $slice 3]) / 2}]
  place_edge_pins west $layer [expr {$slice_middle - [llength $ports] * $pitch / 2}] $pitch $ports
}

# East edge, one group a lane, level with its controller channel
for {set i 0} {$i < 4} {incr i} {
  set chroma [instance_box [find_instance u_lane$i*u_chroma_buffer*u_macro]]
  set delay [instance_box [find_instance u_lane$i*u_delay_buffer*u_macro]]
  set channel_middle [expr {([lindex $delay 3] + [lindex $chroma 1]) / 2}]
  set ports [concat [bits pix_frame_start $i $i] [bits pix_line_start $i $i] [bits pix_valid $i $i] \
    [bits pix_data [expr {30 * $i}] [expr {30 * $i + 29}]]]
  place_edge_pins east $layer [expr {$channel_middle - [llength $ports] * $pitch / 2}] $pitch $ports
}
