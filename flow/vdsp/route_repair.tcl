# Top repair on the routed wires

# The global route's estimates miss the detailed wires' slew and delay on the long nets of the
# strip and the channels, so the last repair works on the extraction itself.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/extract.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/vdsp/checks.tcl
source flow/vdsp/clocks.tcl
open_stage 5_3_drt
set ::clock_tree_built 1
read_constraints
check_top_constraints
set block [ord::get_db_block]

# Drop the global route's guides and time every net on its extracted wires. The resizer then
# buffers the nets that it changes on Steiner trees of the placement: with the guides kept it
# works on global routes that the detailed wires have replaced.
foreach net [$block getNets] {
  $net clearGuides
}
estimate_parasitics -placement
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_3_drt.spef
}

set before [net_pins]

# Repair slew and capacitance, setup at SS and hold at FF, keeping every buffer of the
# partitions' branches, and legalize the new cells.
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Take the wires off every net whose pins changed or moved, and route those nets again. The
# global router passes over every net that still has its detailed wires.
set touched [unroute_touched $before]
puts "repair: $touched nets to route again"
# The repair's hold buffers on the 288 pass-through inputs crowd the band beside the stage-1
# registers at the west edge, where the global router counts the detailed wires already in
# place against its capacity: on the second build it stopped there with 109 gcell overflows
# (8 at most in one gcell) after 50 extra iterations. The detailed router, whose markers stop
# the stage below, judges those gcells instead; the overflow is reported.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set overflow [route_overflow -allow_congestion -congestion_report_file $out/reports/5_4_repair_congestion.rpt]
puts "repair: overflow $overflow before the detailed route"
set drc_report $out/reports/5_4_repair_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
set markers [route_markers $drc_report]
puts "repair: $markers violations left"
save_stage 5_4_repair

# report on the extracted routes
extract_routed $out/5_4_repair.spef
set figures [dict merge [timing_figures 5_4_repair] [block_figures] [tree_figures $out/reports/5_4_repair_clocks.rpt]]
dict set figures overflow $overflow
dict set figures drc_markers $markers
write_figures 5_4_repair $figures

# Keep a routed database with markers under another name for the next fix, and stop.
if {$markers > 0} {
  file rename -force $out/5_4_repair.odb $out/5_4_repair_markers.odb
  error "repair: $markers violations left, see $drc_report and 5_4_repair_markers.odb"
}
