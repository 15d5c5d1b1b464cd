# Fill and final database

set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/tree.tcl
source flow/common/extract.tcl
source flow/common/netlist.tcl
source flow/$level/clock.tcl
open_stage 5_5_eco

# count the cells and their area before the fill
set cell_figures [block_figures]

# Fill every free site after routing. The filler cells carry only the rails on M1, which the
# routed wires already keep clear of. Decap cells would not: they have M1 inside the row. Each
# threshold flavour has its own fillers, which continue its implant beside its cells.
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# write the database, its DEF for the GDS stream, and the netlist
rename_clashing_nets
check_output_nets
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [physical_only_masters] $out/6_final.v

# report on extracted parasitics, read before the constraints place the port budgets
extract_routed $out/6_final.spef
set ::clock_tree_built 1
read_constraints
check_constraints
set figures [dict merge [timing_figures 6_final] $cell_figures [clock_figures clk]]
write_figures 6_final $figures
