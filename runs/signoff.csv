name,figure,value
control,bench_fma_per_cycle,24
control,bench_lanes,24
control,bench_load_bits_per_cycle,432
control,cell_area_um2,5112.65
control,core_area_um2,40649
control,die_area_um2,41836.4
control,excepted_endpoints,0
control,exceptions,3
control,hold_slack_ns,0.003344
control,period_ns,1.176
control,power_mw,24.0227
control,setup_slack_ns,0.012602
control,synth_cells,25733
control,timed_endpoints,29807
control,wire_length_um,568635
control_eco_b,bench_fma_per_cycle,24
control_eco_b,bench_lanes,24
control_eco_b,bench_load_bits_per_cycle,432
control_eco_b,cell_area_um2,5113.53
control_eco_b,core_area_um2,40649
control_eco_b,die_area_um2,41836.4
control_eco_b,excepted_endpoints,0
control_eco_b,exceptions,3
control_eco_b,hold_slack_ns,0.003344
control_eco_b,period_ns,1.176
control_eco_b,power_mw,24.0227
control_eco_b,setup_slack_ns,0.012602
control_eco_b,synth_cells,25847
control_eco_b,timed_endpoints,29807
control_eco_b,wire_length_um,568654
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
lane_slice_eco_a,bench_fma_per_cycle,24
lane_slice_eco_a,bench_lanes,24
lane_slice_eco_a,bench_load_bits_per_cycle,432
lane_slice_eco_a,cell_area_um2,5928.42
lane_slice_eco_a,core_area_um2,18685.1
lane_slice_eco_a,die_area_um2,19283
lane_slice_eco_a,excepted_endpoints,0
lane_slice_eco_a,exceptions,3
lane_slice_eco_a,hold_slack_ns,0.006036
lane_slice_eco_a,period_ns,1.176
lane_slice_eco_a,power_mw,27.7888
lane_slice_eco_a,setup_slack_ns,0.015075
lane_slice_eco_a,synth_cells,44678
lane_slice_eco_a,timed_endpoints,22773
lane_slice_eco_a,wire_length_um,291323
vdsp,bench_fma_per_cycle,24
vdsp,bench_lanes,24
vdsp,bench_load_bits_per_cycle,432
vdsp,cell_area_um2,2083.02
vdsp,core_area_um2,170772
vdsp,die_area_um2,172167
vdsp,excepted_endpoints,2562
vdsp,exceptions,16
vdsp,fma_per_lane_cycle,1
vdsp,hold_slack_ns,0.012697
vdsp,load_bits_per_lane_cycle,18
vdsp,max_delays_ns,1.176
vdsp,period_ns,1.176
vdsp,power_mw,146.859
vdsp,setup_slack_ns,0.044494
vdsp,synth_cells,8869
vdsp,timed_endpoints,11518
vdsp,wire_length_um,442325
vdsp_eco_ab,bench_fma_per_cycle,24
vdsp_eco_ab,bench_lanes,24
vdsp_eco_ab,bench_load_bits_per_cycle,432
vdsp_eco_ab,cell_area_um2,2083.02
vdsp_eco_ab,core_area_um2,170772
vdsp_eco_ab,die_area_um2,172167
vdsp_eco_ab,excepted_endpoints,2562
vdsp_eco_ab,exceptions,16
vdsp_eco_ab,fma_per_lane_cycle,1
vdsp_eco_ab,hold_slack_ns,0.012697
vdsp_eco_ab,load_bits_per_lane_cycle,18
vdsp_eco_ab,max_delays_ns,1.176
vdsp_eco_ab,period_ns,1.176
vdsp_eco_ab,power_mw,146.893
vdsp_eco_ab,setup_slack_ns,0.04401
vdsp_eco_ab,synth_cells,8869
vdsp_eco_ab,timed_endpoints,11518
vdsp_eco_ab,wire_length_um,442325
