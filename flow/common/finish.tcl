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

# A net keeps the name of the port that synthesis first gave it, even where the port has moved
# onto a net of its own, and the netlist would join the two by that name. Rename such nets,
# then fail on any that is left.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_shared"
    puts "finish: net [$bterm getName] renamed apart from its port's net"
  }
}
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    error "finish: net [$net getName] is not the net of the port of its name"
  }
}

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
