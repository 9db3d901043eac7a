name,figure,value
dsc_slice,bench_mpix_per_s,474.8
dsc_slice,cell_area_um2,859289
dsc_slice,core_area_um2,1.81002e+06
dsc_slice,die_area_um2,1.83773e+06
dsc_slice,excepted_endpoints,0
dsc_slice,exceptions,3
dsc_slice,hold_slack_ns,0.059136
dsc_slice,period_ns,8.4
dsc_slice,power_mw,62.8269
dsc_slice,setup_slack_ns,0.048493
dsc_slice,synth_cells,48037
dsc_slice,timed_endpoints,34474
dsc_slice,wire_length_um,3.37687e+06
napoli_dsc,bench_mpix_per_s,474.8
napoli_dsc,cell_area_um2,1.3639e+06
napoli_dsc,core_area_um2,1.20453e+07
napoli_dsc,die_area_um2,1.25765e+07
napoli_dsc,excepted_endpoints,716
napoli_dsc,exceptions,27
napoli_dsc,hold_slack_ns,0.055411
napoli_dsc,max_delays_ns,8.4
napoli_dsc,period_ns,8.4
napoli_dsc,power_mw,387.266
napoli_dsc,setup_slack_ns,0.143718
napoli_dsc,synth_cells,107065
napoli_dsc,timed_endpoints,63178
napoli_dsc,wire_length_um,3.67173e+06
