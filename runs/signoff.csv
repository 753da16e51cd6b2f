name,figure,value
nlc_slice,bench_symbols_per_cycle,32
nlc_slice,cell_area_um2,9517.02
nlc_slice,core_area_um2,25376.2
nlc_slice,die_area_um2,25806.6
nlc_slice,excepted_endpoints,0
nlc_slice,exceptions,2
nlc_slice,hold_slack_ns,-0.011119
nlc_slice,period_ns,1
nlc_slice,power_mw,147.156
nlc_slice,setup_slack_ns,-0.006436
nlc_slice,synth_cells,64508
nlc_slice,timed_endpoints,27638
nlc_slice,wire_length_um,612161
