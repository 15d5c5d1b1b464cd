# Top fill, final database and drop estimate

set stage_corners {SS TT FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/extract.tcl
source flow/common/netlist.tcl
source flow/common/routing.tcl
source flow/vdsp/checks.tcl
source flow/vdsp/clocks.tcl
open_stage 5_5_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Write the database, its DEF for the GDS stream, and the netlist, which leaves out the cells
# that no Liberty describes (fill and taps).
rename_clashing_nets

# A net that bears a port's name must be that port's net, or the netlist joins the two.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    error "final: net [$net getName] is not the net of the port of its name"
  }
}
check_output_nets
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [physical_only_masters] $out/6_final.v

# report on extracted parasitics
set ::clock_tree_built 1
read_constraints
check_top_constraints
extract_routed $out/6_final.spef
set figures [dict merge [timing_figures 6_final] $cell_figures [tree_figures $out/reports/6_final_clocks.rpt]]

# carry the detailed router's marker count, which the ECO stage lets through only at zero
dict set figures drc_markers [route_markers $out/reports/5_5_eco_drc.rpt]

# Estimate the static drop at TT with the bumps as the only feed, which the supply pins are.
# The kit gives M8 and M9 no resistance, so they take the extraction rules' figures. The
# partitions' views carry no power, so they draw the specification's first estimate of 0.3 W
# for the core in proportion to their area, and the top's own cells what the timer gives them
# at its default activity.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set core_mw 300.0
set partition_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set partition_area [expr {$partition_area + double([$box getDX]) * [$box getDY]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set watts [expr {$core_mw * 1e-3 * [$box getDX] * [$box getDY] / $partition_area}]
    psm::set_inst_power $inst [sta::find_scene TT] $watts
    puts [format "final: %s draws %.1f mW for the drop estimate" [$inst getName] [expr {$watts * 1e3}]]
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}] -corner TT
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner TT -voltage_file $out/reports/6_final_$net.voltage.csv
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp -line {^Percentage drop\s*:\s*([0-9.]+)} $log -> drop]} {
    error "final: no drop for $net in the analysis"
  }
  dict set figures ir_[string tolower $net]_pct $drop
}
write_figures 6_final $figures
