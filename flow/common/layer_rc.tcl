# Wire parasitics for estimation, fitted per corner to the routed partition
# The platform's values put Metal5 at 0.086 fF/um, where the extraction of
# our layouts gives 0.20 (typical), so long nets on Metal5 looked twice as
# fast to every repair before detailed routing as they turned out.
# The platform's values stay for the layers and cuts the fit leaves out.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene [sta::scenes] {
  set rc_file $::env(COMMON_FLOW)/layer_rc_$scene.tcl
  if {![file exists $rc_file]} {
    utl::error FLW 900 "No fitted parasitics for corner $scene ($rc_file)."
  }
  source $rc_file
}
