# Top level, scan shift mode

source constraints/budgets.tcl
source /opt/signoff/sdc.tcl

# every clock at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
create_clock -name pt_clk -period $shift_period [get_ports pt_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode at 1, as through a whole test, so the reset synchronizers are bypassed.
# scan_en stays free below, so that both shift and capture paths are timed and the switch
# between them is checked.
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan chains 0 to 41 shift on clk, 42 on ring_clk and 43 on pt_clk.
foreach {first last clock} {0 41 clk 42 42 ring_clk 43 43 pt_clk} {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}[at_mean_arrival $clock] -max $shift_outside [get_ports $scan_inputs]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $scan_inputs]
  set_output_delay {*}[at_mean_arrival $clock] -max $shift_outside [get_ports $scan_outputs]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $scan_outputs]
}

# The tester moves scan_en in step with the shift clocks, which run at one period from one
# edge, so it is timed from clk's reference into every domain's scan enables.
set_input_delay {*}[at_mean_arrival clk] -max $shift_outside [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# functional ports at half the shift period on their own clocks
foreach {inputs outputs clock} {
  {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rlast axi_rdata* axi_rresp*}
  {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wlast axi_wdata* axi_bready axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}
  clk
  ring_in_* ring_out_* ring_clk
  pt_in_data* pt_out_data* pt_clk
} {
  set_input_delay {*}[at_mean_arrival $clock] -max $shift_outside [get_ports $inputs]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $inputs]
  set_output_delay {*}[at_mean_arrival $clock] -max $shift_outside [get_ports $outputs]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $outputs]
}

# Each reset is asserted asynchronously and released through its domain's synchronizer, so
# the reset ports have no clock of their own. Bound them by one core period and drop their
# hold check.
set resets [get_ports {rst_n por_n ring_rst_n pt_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The ring slave hands requests to the core and answers back through synchronized handshakes
# with held data. Bound both directions by one core period and drop their hold check. Towards
# ring_clk the bound names every input of its registers but the scan enables, so that scan_en
# keeps its single-period check against ring_clk, which shifts in step with clk.
set ring_inputs [get_pins -of_objects [all_registers -clock ring_clk] \
  -filter "direction == input && is_register_clock == 0 && lib_pin_name != SE"]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [concat $ring_inputs [get_ports ring_out_*]]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [concat $ring_inputs [get_ports ring_out_*]]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
