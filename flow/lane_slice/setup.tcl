# Lane slice settings

set top lane_slice
set rtl_files [list rtl/vdsp_pkg.sv {*}[lsort [glob rtl/lib/*.sv]] {*}[lsort [glob rtl/lane_slice/*.sv]]]
set black_boxes {}
set macros {fakeram_256x64}
set core_period_ps 1176
set flow_sdc constraints/lane_slice/func.sdc
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set repair_design_args {}
