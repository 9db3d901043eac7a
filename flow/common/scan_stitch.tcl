# Scan chain stitching
# It runs on the globally placed netlist, so each chain is ordered by
# location. The chains are balanced: SCAN_CHAINS chains of equal length,
# never longer than SCAN_MAX_LENGTH. The ports come from the RTL, where
# scan_out is tied low until this step.
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    incr flops
  }
}
set length [expr {($flops + $::env(SCAN_CHAINS) - 1) / $::env(SCAN_CHAINS)}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  utl::error FLW 731 "$flops flops need chains of $length, over $::env(SCAN_MAX_LENGTH)."
}

# The RTL ties each scan_out low. The stitch moves the port onto the chain's
# last flop and leaves the tie cell driving nothing, so it goes afterwards.
set block [ord::get_db_block]
set ties {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
  }
}

set_dft_config -max_chains $::env(SCAN_CHAINS) -max_length $length -clock_mixing no_mix \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]" \
  -scan_enable_name_pattern test_scan_en
report_dft_config
execute_dft_plan

foreach inst $ties {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1
        && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
utl::info FLW 732 "$flops scan flops in $::env(SCAN_CHAINS) chains of at most $length."
