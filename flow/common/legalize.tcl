# Placement repair and legalization

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/netlist.tcl
open_stage 4_2_stitch

# give every output port a net of its own, before any timing
own_output_nets BUFx2_ASAP7_75t_L
read_constraints
check_constraints
estimate_parasitics -placement

# buffer the ports, then repair slew, capacitance, fanout and setup
buffer_ports
repair_design {*}$repair_design_args
repair_timing -setup -repair_tns 100

# legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# report at the slow and fast corners
estimate_parasitics -placement
set figures [dict merge [timing_figures 4_3_place] [block_figures]]
write_figures 4_3_place $figures
save_stage 4_3_place
