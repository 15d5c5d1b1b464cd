# Timing repair on the routed wires

# The global route's wire estimates read about 30 ps of setup and 10 ps of hold better than
# the extracted routes of the lane slice, so the last repair works on the extraction itself.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/tree.tcl
source flow/common/extract.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
open_stage 5_3_drt
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Let the global router follow the repair, and time every net on its extracted wires. The
# resizer estimates the nets that it makes or changes from the placement.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_3_drt.spef
}

set before [net_pins]
set cells_before [placed_cells]

# Repair slew, capacitance and long wires on the extracted wires first: control's first routed
# repair left 101 pins over the 0.32 ns slew limit at SS and one output over its capacitance
# limit, which the global route's estimate had passed with its 10% margins.
repair_design {*}$repair_design_args

# Repair setup at SS by Vt swaps, sizing and pin swaps only, then hold at FF, and legalize the
# new cells. Every other move builds its trees from the global routes, which the detailed
# wires have replaced, and stops (RSZ-0074 on control, with buffering skipped). Outside the
# router's incremental mode, any pin swap crashes in the router's net callback.
repair_timing -setup -repair_tns 100 -sequence "vt_swap,sizeup,swap"
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells only.
set locked [lock_unchanged $cells_before]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Take the wires off every net whose pins changed or moved, and off the nets beside them, and
# route those nets again.
set neighbours [unroute_neighbours $cells_before]
set touched [unroute_touched $before]
puts "repair: $touched nets to route again, and $neighbours nets beside them"
incr touched [unroute_marker_nets $out/reports/5_3_drt_drc.rpt]
set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/5_4_repair_congestion.rpt]
if {$overflow > 0} {
  error "repair: $overflow overflow, see $out/reports/5_4_repair_congestion.rpt"
}

# Keep the database as it stands before the detailed route, so that a new session can take the
# wires off around a pin where the router stops and route again (flow/common/route_retry.tcl).
write_db $out/5_4_unrouted.odb
finish_repair_route $overflow
