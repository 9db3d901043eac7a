name,figure,value
dsc_slice,cell_area_um2,825069
dsc_slice,core_area_um2,1.81002e+06
dsc_slice,die_area_um2,1.83773e+06
dsc_slice,hold_slack_ns,0.019714
dsc_slice,period_ns,8.4
dsc_slice,setup_slack_ns,-2.48933
dsc_slice,synth_cells,47487
dsc_slice,wire_length_um,3.46008e+06
