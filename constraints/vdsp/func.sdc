# Top level, functional mode

source constraints/budgets.tcl
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name pt_clk -period $pt_period [get_ports pt_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# AXI4 master on the north edge
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rlast axi_rdata* axi_rresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wlast axi_wdata* axi_bready axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -max $axi_outside $axi_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk] -max $axi_outside $axi_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $axi_outputs

# register ring on the south edge
set_input_delay {*}[at_mean_arrival ring_clk] -max $ring_outside [get_ports ring_in_*]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_in_*]
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_outside [get_ports ring_out_*]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_out_*]

# pass-through bus, west in and east out
set_input_delay {*}[at_mean_arrival pt_clk] -max $pt_outside [get_ports pt_in_data*]
set_input_delay {*}[at_mean_arrival pt_clk] -min 0 [get_ports pt_in_data*]
set_output_delay {*}[at_mean_arrival pt_clk] -max $pt_outside [get_ports pt_out_data*]
set_output_delay {*}[at_mean_arrival pt_clk] -min 0 [get_ports pt_out_data*]

# Scan chains 0 to 41 run on clk, 42 on ring_clk and 43 on pt_clk. Outside shift each pair
# sees half of its own clock's period, but never less than half the core period, which the
# specification's default port budget asks of every port.
foreach {first last clock period} [list 0 41 clk $core_period 42 42 ring_clk $ring_period 43 43 pt_clk $pt_period] {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  set scan_outside [expr {max($period, $core_period) / 2}]
  set_input_delay {*}[at_mean_arrival $clock] -max $scan_outside [get_ports $scan_inputs]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $scan_inputs]
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_outside [get_ports $scan_outputs]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $scan_outputs]
}

# No setup path at the core clock starts at scan_in. In functional operation scan_en is low
# (func_static.sdc at sign-off), so no scan flop selects its scan input, and shift, the only
# operation that does, runs at 10 ns and is timed by the shift mode. Inside each partition the
# case analysis on scan_en removes these paths by itself, but a partition's timing view has no
# arc from scan_en to its scan_in pins, so at the top they would be timed into the views' scan
# input setup arcs. The hold check stays. The flat timing of the own checks proves the exception:
# in its functional run it resets this path and fails if any setup path from scan_in is left.
set_false_path -setup -from [get_ports scan_in*]

# Each reset is asserted asynchronously and released through its domain's synchronizer, and
# scan_en and test_mode reach all three domains, so these inputs have no clock of their own.
# Bound them by one core period and drop their hold check.
set asynchronous [get_ports {rst_n por_n ring_rst_n pt_rst_n scan_en test_mode}]
set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# The ring slave hands requests to the core and answers back through synchronized handshakes
# with held data. Bound both directions by one core period and drop their hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
