name,figure,value
nlc,bench_symbols_per_cycle,32
nlc,cell_area_um2,5764.96
nlc,core_area_um2,275252
nlc,die_area_um2,277662
nlc,excepted_endpoints,476
nlc,exceptions,10
nlc,hold_slack_ns,0.00123
nlc,max_delays_ns,13.5
nlc,period_ns,1
nlc,power_mw,1198.17
nlc,setup_slack_ns,0.058808
nlc,synth_cells,23454
nlc,timed_endpoints,47938
nlc,wire_length_um,399578
nlc_kit,bench_symbols_per_cycle,32
nlc_kit,cell_area_um2,5764.96
nlc_kit,core_area_um2,275252
nlc_kit,die_area_um2,277662
nlc_kit,excepted_endpoints,476
nlc_kit,exceptions,10
nlc_kit,hold_slack_ns,0.002236
nlc_kit,max_delays_ns,13.5
nlc_kit,period_ns,1
nlc_kit,power_mw,1201.95
nlc_kit,setup_slack_ns,0.04765
nlc_kit,synth_cells,23454
nlc_kit,timed_endpoints,47938
nlc_kit,wire_length_um,399578
nlc_slice,bench_symbols_per_cycle,32
nlc_slice,cell_area_um2,9347.11
nlc_slice,core_area_um2,25376.2
nlc_slice,die_area_um2,25806.6
nlc_slice,excepted_endpoints,0
nlc_slice,exceptions,2
nlc_slice,hold_slack_ns,0.005595
nlc_slice,period_ns,1
nlc_slice,power_mw,147.109
nlc_slice,setup_slack_ns,0.006073
nlc_slice,synth_cells,64508
nlc_slice,timed_endpoints,27638
nlc_slice,wire_length_um,625866
nlc_slice_kit,bench_symbols_per_cycle,32
nlc_slice_kit,cell_area_um2,9347.11
nlc_slice_kit,core_area_um2,25376.2
nlc_slice_kit,die_area_um2,25806.6
nlc_slice_kit,excepted_endpoints,0
nlc_slice_kit,exceptions,2
nlc_slice_kit,hold_slack_ns,0.004299
nlc_slice_kit,period_ns,1
nlc_slice_kit,power_mw,147.573
nlc_slice_kit,setup_slack_ns,0.005338
nlc_slice_kit,synth_cells,64508
nlc_slice_kit,timed_endpoints,27638
nlc_slice_kit,wire_length_um,625866
