# Group loop region
# The first placement pulled rate control west towards the parameter
# registers, 1.2 mm from prediction, although the three loop stages close in
# three clocks. The loop's modules are therefore held in one region that
# straddles the line buffer's west edge: half of the line buffer's width
# under it, and enough full-height rows west of it to hold the loop's cells
# at 45% fill. The rest of the line buffer's width stays free for its
# controller, its capture registers and the pixel output. The region is
# inclusive, so other cells may share it. It guides global placement only
# and is removed before legalization, because the detailed placer's region
# handling fails on it (DPL-0017) while legalization moves cells only a few
# microns anyway.
#
# With a third of the width and half fill, prediction's neighbour logic
# piled up against the region's east edge, beside the line buffer's
# controller: the second routed pass ended with 62 stubborn shorts and
# spacing faults on Metal2 and Metal3, all within 12 um of that edge
# (x 2,320 to 2,332 um), and a gate there was legalised 78 um from its
# load. The wider, emptier region moves that edge under the line buffer and
# gives the neighbour logic room beside the read data pins.
source $::env(COMMON_FLOW)/floorplan_helpers.tcl

set ::loop_modules {u_core/u_parser u_core/u_rate_control u_core/u_predictor u_core/u_reconstruct
  u_core/u_history}

proc in_loop {inst} {
  foreach module $::loop_modules {
    if {[string match $module/* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc create_loop_region {} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[in_loop $inst]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 771 "No cell of the group loop found."
  }

  lassign [core_edges] core_llx core_lly core_urx core_ury
  set line_buffer [memory_instance RM_IHPSG13_1P_512x64_c2_bm_bist]
  lassign [instance_box $line_buffer] buffer_llx buffer_lly buffer_urx buffer_ury
  set under_width [expr {($buffer_urx - $buffer_llx) / 2}]
  set under_height [expr {$buffer_lly - $::env(MEMORY_KEEPOUT_PIN_EDGE) - $core_lly}]
  # A fill of 0.45, well below the placement density of 0.65, leaves room
  # for design repair's buffers and for the cells that join at legalization.
  set rows_needed [expr {$area / 0.45}]
  set west_width [expr {($rows_needed - $under_width * $under_height) / ($core_ury - $core_lly)}]
  set x1 [expr {$buffer_llx - $west_width}]
  set x2 [expr {$buffer_llx + $under_width}]

  set region [odb::dbRegion_create $block group_loop]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $core_lly] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $core_ury]
  set group [odb::dbGroup_create $region group_loop]
  foreach inst $members {
    $group addInst $inst
  }
  # The global placer counts as fixed inside a region only the region's own
  # members, so it took the part of the box over the line buffer for free
  # rows: it spread 865 of prediction's chroma cells over the memory, and
  # legalization packed them into the rows below its pin edge. That was the
  # Metal2 hotspot at x 2,300 to 2,450 um and y 350 to 400 um, with up to
  # 250 pins in 20 by 20 um against about 100 elsewhere, and the first
  # routed pass of the repaired RTL cleared it only in the router's
  # stubborn-tile iterations. As a member, the memory is a fixed instance
  # of the region, and no cell lands on it.
  $group addInst $line_buffer
  utl::info FLW 772 [format "Group loop: %d cells, %.0f um2, region x %.1f to %.1f um." \
    [llength $members] $area $x1 $x2]
}

proc remove_loop_region {} {
  set block [ord::get_db_block]
  set group [$block findGroup group_loop]
  set region [$group getRegion]
  set members [llength [$group getInsts]]
  # the line buffer is no cell of the loop
  incr members -1
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  utl::info FLW 773 "Group loop region removed from its $members cells before legalization."
}
