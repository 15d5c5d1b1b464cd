# ECO B on control's routed database

source eco/common.tcl

set before [open_start]
set block [ord::get_db_block]

# check the match against this database
foreach {label entry} [array get eco_register] {
  lassign $entry instance pin net inverted
  set register [$block findInst $instance]
  if {$register eq "NULL" || [[[$register findITerm $pin] getNet] getName] ne $net || !$inverted} {
    error "eco: register $label ($instance/$pin on $net, inverted) does not match the database"
  }
}
set limit [eco_net $eco_net(limit)]
puts "eco: flight_now\[2\] on [$limit getName], [llength $eco_moved(limit)] limit loads to move"

# Let the global router follow the changes, as the flow's repair does.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set pins_before [net_pins]
set cells_before [placed_cells]
set eco_gates {}

# Build flight_now[1] and flight_now[0] from the registers' inverted outputs where the netlist
# has no net for them. The carry or borrow into bit 1 is taken when exactly one of pushed and
# delivered_before is set and flight[0] differs from delivered_before.
set flight_0 [eco_net [lindex $eco_register(flight0) 2]]
set flight_1 [eco_net [lindex $eco_register(flight1) 2]]
set pushed [eco_net [lindex $eco_register(pushed) 2]]
set delivered [eco_net [lindex $eco_register(delivered) 2]]
if {$eco_net(pair) ne ""} {
  set pair [eco_net $eco_net(pair)]
  set at_limit [add_gate eco_b_at_limit OR2x2_ASAP7_75t_L [list A $pair B $limit] Y]
} else {
  set change ""
  if {$eco_net(low) ne ""} {
    set low [eco_net $eco_net(low)]
  } else {
    set change [add_gate eco_b_count_change XOR2x1_ASAP7_75t_L [list A $pushed B $delivered] Y]
    set low [add_gate eco_b_flight_now_0 XNOR2x1_ASAP7_75t_L [list A $flight_0 B $change] Y]
  }
  if {$eco_net(high) ne ""} {
    set high [eco_net $eco_net(high)]
  } else {
    if {$change eq ""} {
      set change [add_gate eco_b_count_change XOR2x1_ASAP7_75t_L [list A $pushed B $delivered] Y]
    }
    set carry_select [add_gate eco_b_carry_select XOR2x1_ASAP7_75t_L [list A $flight_0 B $delivered] Y]
    set carry [add_gate eco_b_flight_carry AND2x2_ASAP7_75t_L [list A $change B $carry_select] Y]
    set high [add_gate eco_b_flight_now_1 XNOR2x1_ASAP7_75t_L [list A $flight_1 B $carry] Y]
  }
  set at_limit [add_gate eco_b_at_limit AO21x1_ASAP7_75t_L [list A1 $high A2 $low B $limit] Y]
}

# move the limit's other loads onto the new net
foreach load $eco_moved(limit) {
  lassign $load instance pin
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no load $instance"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne $limit} {
    error "eco: $instance/$pin is not on [$limit getName]"
  }
  $iterm disconnect
  $iterm connect $at_limit
  puts "eco: $instance/$pin moved from [$limit getName] to [$at_limit getName]"
}
foreach load $eco_kept(limit) {
  lassign $load instance pin
  if {[[[$block findInst $instance] findITerm $pin] getNet] ne $limit} {
    error "eco: $instance/$pin has left [$limit getName]"
  }
}

# Place each new gate at the centre of what it connects to, and clear the fill around that
# point, so that legalization finds free sites there and nowhere else.
set fill_half_width [ord::microns_to_dbu 3.0]
set fill_half_height [ord::microns_to_dbu 0.6]
set cleared 0
foreach inst $eco_gates {
  lassign [anchor $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $fill_half_width && [$box xMin] < $x + $fill_half_width
        && [$box yMax] > $y - $fill_half_height && [$box yMin] < $y + $fill_half_height} {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
puts "eco: $cleared filler cells taken out around [llength $eco_gates] new gates"

# legalize the new gates alone, fill the rest of the cleared space, and count the change
legalize_new_cells $cells_before eco_b_filler_
set cells_after [placed_cells]
lassign [count_changes $cells_before $cells_after] added moved

# Take the wires off the nets whose pins changed and off the nets of the cells that abut the new
# gates, and route them again. The new fill is taken as it was, so that it counts as no change.
foreach inst [$block getInsts] {
  if {[string match eco_b_filler_* [$inst getName]]} {
    dict set cells_before [$inst getName] [dict get $cells_after [$inst getName]]
  }
}
set neighbours [unroute_neighbours $cells_before]
set touched [unroute_touched $pins_before]
puts "eco: $touched nets with changed pins to route again, and $neighbours nets beside the new gates"
set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt]
if {$overflow > 0} {
  error "eco: $overflow overflow, see $out/reports/eco_congestion.rpt"
}
set markers [detail_route_checked]

# write the database, its DEF and the netlist
check_output_nets
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [physical_only_masters] $out/6_final.v

# report setup at SS and hold at FF on the extracted wires
extract_routed $out/6_final.spef
set after [timing_figures eco_final]
report_checks -path_delay max -corner SS -through [get_nets [$at_limit getName]] -digits 1 \
  -fields {slew cap input_pins fanout} > $out/reports/eco_at_limit_setup.rpt
report_checks -path_delay min -corner FF -through [get_nets [$at_limit getName]] -digits 1 \
  -fields {slew cap input_pins fanout} > $out/reports/eco_at_limit_hold.rpt
set limit_setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -through [get_nets [$at_limit getName]]] 0] slack]
set limit_hold [get_property [lindex [find_timing_paths -path_delay min -corner FF -through [get_nets [$at_limit getName]]] 0] slack]
puts [format "%-18s %10s %10s" figure start eco]
foreach key {wns_ps wns_internal_ps tns_ps hold_ps} {
  puts [format "%-18s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts [format "at_limit setup at SS %.1f ps, hold at FF %.1f ps" $limit_setup $limit_hold]

set figures [dict merge $after [dict create cells_added $added cells_moved $moved nets_new_pins $touched \
  nets_beside_gates $neighbours drc_markers $markers at_limit_setup_ps [format %.1f $limit_setup] \
  at_limit_hold_ps [format %.1f $limit_hold]]]
write_figures eco_final $figures
