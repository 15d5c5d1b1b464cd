name,figure,value
control,bench_fma_per_cycle,24
control,bench_lanes,24
control,bench_load_bits_per_cycle,432
control,cell_area_um2,5112.05
control,core_area_um2,40591.7
control,die_area_um2,41777.6
control,excepted_endpoints,0
control,exceptions,4
control,hold_slack_ns,0.002916
control,period_ns,1.176
control,power_mw,24.146
control,setup_slack_ns,0.010572
control,synth_cells,25733
control,timed_endpoints,24446
control,wire_length_um,566613
lane_slice,bench_fma_per_cycle,24
lane_slice,bench_lanes,24
lane_slice,bench_load_bits_per_cycle,432
lane_slice,cell_area_um2,5891.3
lane_slice,core_area_um2,18685.1
lane_slice,die_area_um2,19283
lane_slice,excepted_endpoints,0
lane_slice,exceptions,3
lane_slice,hold_slack_ns,0.00604
lane_slice,period_ns,1.176
lane_slice,power_mw,27.7804
lane_slice,setup_slack_ns,0.015774
lane_slice,synth_cells,43022
lane_slice,timed_endpoints,22773
lane_slice,wire_length_um,289395
