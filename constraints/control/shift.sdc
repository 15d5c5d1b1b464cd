# Control partition, scan shift mode

source constraints/budgets.tcl
source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The instruction memories have a typical view only, so their arcs carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold test_mode at 1, as through a whole test. scan_en stays free below, so that both shift
# and capture paths are timed and the switch between them is checked.
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan enable from the tester through the top's wiring
set_input_delay {*}[at_mean_arrival clk] -max [expr {$shift_outside + $test_outside}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# every other port at half the shift period
set inputs [get_ports {rst_n por_n st_s* flag_s* cfg_req cfg_write cfg_addr* cfg_wdata* axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rlast axi_rdata* axi_rresp* scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -max $shift_outside $inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
set outputs [get_ports {mv_s* ld_s* rot_ctl_* cfg_ack cfg_err cfg_rdata* cfg_in_reset axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wlast axi_wdata* axi_bready axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready scan_out*}]
set_output_delay {*}[at_mean_arrival clk] -max $shift_outside $outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $outputs
