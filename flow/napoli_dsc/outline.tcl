# Outline of the top, from the partition's size and the plan's columns

source $::env(TOP_FLOW_DIR)/top_utils.tcl

set db [ord::get_db]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set slice [$db findMaster dsc_slice]
set memory [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]

# Height: the stack of four partitions with its channels, and a margin of
# whole rows above and below
set slice_rows [expr {int([snap_up [ord::dbu_to_microns [$slice getHeight]] $row_height] / $row_height + 0.5)}]
set pitch_rows [expr {$slice_rows + $::env(SLICE_CHANNEL_ROWS)}]
set core_rows [expr {3 * $pitch_rows + $slice_rows + 2 * $::env(STACK_MARGIN_ROWS)}]
set core_height [expr {$core_rows * $row_height}]

# Width: west strip, partition, memory column with its halos, east strip
set memory_x [snap_up [expr {[snap_up $::env(WEST_STRIP) $site_width] \
  + [ord::dbu_to_microns [$slice getWidth]] + $::env(MEMORY_SIDE_HALO)}] $site_width]
set core_width [snap_up [expr {$memory_x + [ord::dbu_to_microns [$memory getWidth]] \
  + $::env(MEMORY_SIDE_HALO) + $::env(EAST_STRIP)}] $site_width]

# Die: the ring's margin on every side, on the site and row grids
set margin_x [snap_up $::env(RING_MARGIN) $site_width]
set margin_y [snap_up $::env(RING_MARGIN) $row_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $core_width}] \
  [expr {2 * $margin_y + $core_height}]]
utl::info FLW 841 "Core [format %.2f $core_width] x [format %.2f $core_height] um\
  ($core_rows rows, [format %.3f [expr {$core_width / $core_height}]]:1), die $::env(DIE_AREA)."
