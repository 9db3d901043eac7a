# Scan flop replacement
# It runs before the power grid is built, because scan_replace fails on this
# kit once the grid exists.
set_dft_config -max_chains $::env(SCAN_CHAINS) -max_length $::env(SCAN_MAX_LENGTH) \
  -clock_mixing no_mix
report_dft_config
scan_replace

# Every flop must now have a scan input; memories are left out
set scan 0
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  } else {
    incr scan
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 701 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 702 "$scan flops are scan flops."
