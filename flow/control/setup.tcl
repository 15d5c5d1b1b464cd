# Control partition settings

set top control
set rtl_files [list rtl/vdsp_pkg.sv {*}[lsort [glob rtl/lib/*.sv]] {*}[lsort [glob rtl/control/*.sv]]]
set black_boxes {}
set macros {fakeram_256x128}
set core_period_ps 1176
set flow_sdc constraints/control/func.sdc
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Repeat wires longer than 100 um. Each instruction memory stands at one end and drives about
# 200 um to the decoder, which the timing repair left as one unbuffered wire (372 ps at SS).
set repair_design_args {-max_wire_length 100}
