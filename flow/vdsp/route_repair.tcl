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

set before_repair [net_pins]

# Balance the partitions against the top's registers once more, on the extracted tree. The
# tree stage balanced on placement estimates, which miss the routed wires' layers and
# coupling. Each delay stage is judged by the estimate shifted by what the extraction read
# against it: a late partition delays the strip's tap, an early one its own leaf, by BUFx2
# stages beside them. The full route below routes them.
set shifts {}
foreach pin [get_pins u_*/clk] {
  dict set shifts [get_full_name $pin] [partition_offsets $pin]
}
estimate_parasitics -placement
foreach pin [get_pins u_*/clk] {
  set name [get_full_name $pin]
  set extracted [dict get $shifts $name]
  dict set shifts $name [lmap offset $extracted estimate [partition_offsets $pin] {expr {$offset - $estimate}}]
  puts [format "repair: %s registers %.1f ps at SS and %.1f ps at FF from the top's mean, extracted" \
    $name {*}[lmap offset $extracted {expr {$offset * 1e12}}]]
}
set tolerance 10e-12
set delay_buffer BUFx2_ASAP7_75t_L
set strip_tap {}
foreach cell [get_cells clk_strip*] {
  if {![string match *_delay_* [get_full_name $cell]]} {
    lappend strip_tap $cell
  }
}
if {[llength $strip_tap] != 1} {
  error "repair: [llength $strip_tap] strip taps found, expected 1"
}
set box [[sta::sta_to_db_inst $strip_tap] getBBox]
set stages [llength [delay_clock [get_pins -of_objects $strip_tap -filter "direction == input"] \
  [list partition_lead $shifts] $tolerance $delay_buffer \
  [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]]]
puts "repair: strip tap delayed by $stages stages"
foreach pin [get_pins u_*/clk] {
  set name [get_full_name $pin]
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set box [[sta::sta_to_db_inst $leaf] getBBox]
  set stages [llength [delay_clock [get_pins -of_objects $leaf -filter "direction == input"] \
    [list partition_offset $pin [dict get $shifts $name]] $tolerance $delay_buffer \
    [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]]]
  puts [format "repair: %s %d delay stages, then %.1f ps at SS and %.1f ps at FF, estimated" $name $stages \
    {*}[lmap offset [partition_offsets $pin] shift [dict get $shifts $name] {expr {($offset + $shift) * 1e12}}]]
}
estimate_parasitics -placement
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_3_drt.spef
}

# Repair slew and capacitance, setup at SS and hold at both corners, keeping every buffer of
# the partitions' branches, and legalize the new cells. The whole top is routed again below,
# which moves wires: on the third build, repaired to the limits, 21 pins came out over the slew
# limit and four rotate inputs 3.3 ps under hold at SS in sign-off. So slew and capacitance are
# repaired to a fifth and a tenth under their limits. Hold is repaired to 16 ps: a partition's
# view gives its input hold checks the clock insertion as a fixed value, which the 5% on-chip
# variation does not act on, and on the fifth build flat timing read hold 10.6 ps worse at FF
# than the view on slice 2's rotate output into a slice's rotate input (-3.2 against +7.4 ps).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 16
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Take the wires off every signal net and route the whole top again, globally and in detail.
# On the second build the route of the touched nets alone stalled at 50 markers beside the
# stage-1 registers; on the third, with no overflow, it held at 41 (M1 and M2 spacing and
# shorts) for over ten passes and was stopped in its twentieth, while the first detailed route
# of the same placement had ended clean in 17 minutes. The router is free to move every wire
# only in a route of its own. Clock nets keep their wires off too, and their non-default rules.
set before [net_pins]
set changed 0
foreach name [dict keys $before] {
  incr changed [expr {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [dict get $before $name]}]
}
puts "repair: $changed nets with changed or moved pins"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "repair: wires taken off $unrouted nets"
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set overflow [route_overflow -congestion_report_file $out/reports/5_4_repair_congestion.rpt]
puts "repair: overflow $overflow before the detailed route"
if {$overflow > 0} {
  error "repair: $overflow overflow, see $out/reports/5_4_repair_congestion.rpt"
}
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
