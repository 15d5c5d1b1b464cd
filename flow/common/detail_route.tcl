# Detailed route

set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/tree.tcl
source flow/common/extract.tcl
source flow/common/routing.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
open_stage 5_2_grt

# route on the global route's guides, which the database keeps
set drc_report $out/reports/5_3_drt_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_iterations

# The repair stage routes again after its changes, so markers may stand here.
set markers [route_markers $drc_report]
puts "drt: $markers violations left"
if {[check_antennas -report_file $out/reports/5_3_drt_antennas.rpt]} {
  error "drt: antenna violations, see $out/reports/5_3_drt_antennas.rpt"
}
save_stage 5_3_drt

# Extract the routed wires for the repair stage and report on them.
set ::clock_tree_built 1
read_constraints
extract_routed $out/5_3_drt.spef
set figures [dict merge [timing_figures 5_3_drt] [block_figures] [clock_figures clk]]
dict set figures drc_markers $markers
write_figures 5_3_drt $figures
