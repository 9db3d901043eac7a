# Lane regions

source $::env(COMMON_FLOW)/floorplan_helpers.tcl
source $::env(TOP_FLOW_DIR)/top_utils.tcl

# Each lane's registers are kept level with its band, from the memory
# column's west halo to the core's east edge and over its partition's share
# of the height, so its pixel pins, memories and filters stay together.
# Registers are the cells that keep their lane's name after flat synthesis,
# and the gates between them follow. The regions are inclusive, so other
# cells may use them too, and seam wiring crosses only into the neighbouring
# region.
set block [ord::get_db_block]
lassign [core_edges] core_llx core_lly core_urx core_ury
set memory [instance_box [find_instance u_lane0*u_chroma_buffer*u_macro]]
set region_llx [expr {[lindex $memory 0] - $::env(MEMORY_SIDE_HALO)}]
set channel [expr {$::env(SLICE_CHANNEL_ROWS) * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]

for {set i 0} {$i < 4} {incr i} {
  lassign [instance_box [find_instance u_slice$i]] slice_llx slice_lly slice_urx slice_ury
  set lly [expr {$i == 3 ? $core_lly : $slice_lly - $channel / 2}]
  set ury [expr {$i == 0 ? $core_ury : $slice_ury + $channel / 2}]
  set region [odb::dbRegion_create $block lane$i]
  odb::dbBox_create $region [ord::microns_to_dbu $region_llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $ury]
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    # The lane, its settings link and its reset stage
    set name [$inst getName]
    if {[string match "u_lane$i.*" $name] || [string match "u_lane${i}_link.*" $name]
        || [regexp "^g_reset_stage\\\\?\\\[$i\\\\?\\\]\\.u_lane_stage\\." $name]} {
      $region addInst $inst
      incr count
    }
  }
  utl::info FLW 851 "Region lane$i: $count cells in x [format %.2f $region_llx] to $core_urx,\
    y [format %.2f $lly] to [format %.2f $ury] um."
}
