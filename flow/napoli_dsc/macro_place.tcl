# Partition column and memory column

source $::env(COMMON_FLOW)/floorplan_helpers.tcl
source $::env(TOP_FLOW_DIR)/top_utils.tcl

set block [ord::get_db_block]
lassign [core_edges] core_llx core_lly core_urx core_ury
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 802 "[$inst getName] at [instance_box $inst] $orient"
}

# Partitions
# u_slice0 is the northernmost. The pitch is the partition's height in whole
# rows plus the channel, and the stack is centred on the core's rows.
set slice_master [[find_instance u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set pitch_rows [expr {int([snap_up $slice_height $row_height] / $row_height + 0.5) + $::env(SLICE_CHANNEL_ROWS)}]
set pitch [expr {$pitch_rows * $row_height}]
set stack_height [expr {3 * $pitch + $slice_height}]
set stack_bottom [expr {$core_lly + floor(($core_ury - $core_lly - $stack_height) / 2 / $row_height + 1e-6) * $row_height}]
set slice_x [snap_up [expr {$core_llx + $::env(WEST_STRIP)}] $site_width]
utl::info FLW 803 "Partition pitch $pitch_rows rows ($pitch um), channel [format %.2f [expr {$pitch - $slice_height}]] um."

for {set i 0} {$i < 4} {incr i} {
  set slice_y($i) [expr {$stack_bottom + (3 - $i) * $pitch}]
  place_fixed [find_instance u_slice$i] $slice_x $slice_y($i) R0
}

# Memory bands
# Each band is centred on its partition: the chroma line buffer above the
# controller channel in R0 and the delay buffer below it in MX, so both pin
# edges face the channel, and the back edges of neighbouring bands are
# MEMORY_BACK_GAP apart.
set memory_master [[find_instance u_lane0*u_chroma_buffer*u_macro] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set memory_x [snap_up [expr {$slice_x + $slice_width + $::env(MEMORY_SIDE_HALO)}] $site_width]
set channel [expr {$pitch - 2 * $memory_height - $::env(MEMORY_BACK_GAP)}]
utl::info FLW 804 "Memory column at x $memory_x, controller channel [format %.2f $channel] um."

for {set i 0} {$i < 4} {incr i} {
  set middle [expr {$slice_y($i) + $slice_height / 2}]
  set chroma_y [expr {round(($middle + $channel / 2) * 100) / 100.0}]
  set delay_y [expr {round(($middle - $channel / 2 - $memory_height) * 100) / 100.0}]
  place_fixed [find_instance u_lane$i*u_chroma_buffer*u_macro] $memory_x $chroma_y R0
  place_fixed [find_instance u_lane$i*u_delay_buffer*u_macro] $memory_x $delay_y MX
}
