# Power grid of the partition
# Metal1 rails feed the rows and TopMetal1 straps, which are the partition's
# supply pins, feed the rails. The top joins the straps from TopMetal2. The
# memories have their supply pins upright on Metal4, so Metal5 straps cross
# them and tie into the TopMetal1 straps above.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# A strap of each supply every 10 um puts two VDD straps across the bottom
# 38 um of each memory, where its VDD! pins end.
define_pdn_grid -name memories -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
