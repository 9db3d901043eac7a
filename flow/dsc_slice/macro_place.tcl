# Memory placement
# Both memories sit against the north edge of the core in R0, so their pins,
# all on the bottom edge, face the logic below. The rate buffer takes the
# north-west corner, where the chunk link enters, and the line buffer the
# north-east corner above reconstruction and the pixel output.
source $::env(COMMON_FLOW)/floorplan_helpers.tcl

lassign [core_edges] core_llx core_lly core_urx core_ury

set rate_buffer [memory_instance RM_IHPSG13_2P_512x32_c2_bm_bist]
set height [ord::dbu_to_microns [[$rate_buffer getMaster] getHeight]]
place_macro -macro_name [$rate_buffer getName] -orientation R0 -exact \
  -location [list $core_llx [expr {$core_ury - $height}]]

set line_buffer [memory_instance RM_IHPSG13_1P_512x64_c2_bm_bist]
set width [ord::dbu_to_microns [[$line_buffer getMaster] getWidth]]
set height [ord::dbu_to_microns [[$line_buffer getMaster] getHeight]]
place_macro -macro_name [$line_buffer getName] -orientation R0 -exact \
  -location [list [expr {$core_urx - $width}] [expr {$core_ury - $height}]]

foreach inst [list $rate_buffer $line_buffer] {
  $inst setPlacementStatus FIRM
  utl::info FLW 721 "[$inst getName] at [instance_box $inst] [$inst getOrient]"
}
