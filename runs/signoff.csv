name,figure,value
control,bench_fma_per_cycle,24
control,bench_lanes,24
control,bench_load_bits_per_cycle,432
control,cell_area_um2,5112.05
control,core_area_um2,40591.7
control,die_area_um2,41777.6
control,excepted_endpoints,0
control,exceptions,4
control,hold_slack_ns,4.3e-05
control,period_ns,1.176
control,power_mw,24.1513
control,setup_slack_ns,-0.011087
control,synth_cells,25733
control,timed_endpoints,24446
control,wire_length_um,566613
