# napoli_dsc, the flow's constraints from the clock tree on

# The functional mode with the scan enable left free. Repair then sees the
# chains' shift paths too, whose hold the shift mode checks at sign-off.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports test_scan_en]
