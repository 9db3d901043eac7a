# Keep-outs of the top

source $::env(TOP_FLOW_DIR)/top_utils.tcl

# Rows
# Rows end one keep-out short of every partition and memory, so no cell
# blocks a partition pin or a memory pin at its edge.
cut_rows -halo_width_x $::env(KEEPOUT) -halo_width_y $::env(KEEPOUT)

# Gaps between bands
# Only the pinless back edges face each other here, and logic placed in the
# gap would be cut off from both channels.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(KEEPOUT)]
for {set i 0} {$i < 3} {incr i} {
  set upper [[find_instance u_lane$i*u_delay_buffer*u_macro] getBBox]
  set lower [[find_instance u_lane[expr {$i + 1}]*u_chroma_buffer*u_macro] getBBox]
  odb::dbBlockage_create $block [expr {[$upper xMin] - $halo}] [$lower yMax] \
    [expr {[$upper xMax] + $halo}] [$upper yMin]
}

# Channels and corridors of the partition column
# Wiring from the west strip to the east can only pass between the
# partitions and above and below the stack. Soft blockages keep the global
# placer's logic out of these rows, so that nothing placed there needs wires
# over the partitions, and leave them to the repeaters of the long wires. A
# hard blockage fails: the repeaters that the long wires need then find no
# legal place within reach.
source $::env(COMMON_FLOW)/floorplan_helpers.tcl
lassign [core_edges] core_llx core_lly core_urx core_ury
set edges [list [ord::microns_to_dbu $core_lly]]
foreach i {3 2 1 0} {
  set box [[find_instance u_slice$i] getBBox]
  lappend edges [$box yMin] [$box yMax]
}
lappend edges [ord::microns_to_dbu $core_ury]
foreach {lly ury} $edges {
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $lly \
    [expr {[$box xMax] + $halo}] $ury]
  $blockage setSoft
}
