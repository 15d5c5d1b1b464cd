# Top clock trees and timing repair

# The trees are balanced at the slow and fast corners, and timing is repaired at the slow one
# for setup and at the fast one for hold.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/vdsp/checks.tcl
source flow/vdsp/clocks.tcl
source flow/common/leaves.tcl
open_stage 4_3_place
read_constraints
check_top_constraints
source $out/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plan heights and the middle channel, under the clock pin
set slice_height [expr {double([[[$block findInst u_slice0] getMaster] getHeight]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set strip_top [expr {$top_strip_y + $top_strip}]
set strip_middle [expr {$top_strip_y + $top_strip / 2}]
set north_middle [expr {$strip_top + $slice_height + $top_north_channel / 2}]
set middle_channel [expr {[lindex $top_slice_x 2] - [lindex $top_channels 1] / 2}]

# The trunks and taps take BUFx10, which the tree builder does not use: it leaves alone a net
# whose driver is one of its own buffers.
set root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx10_ASAP7_75t_L
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_L

# Return the y of a partition pin's edge in microns, moved a micron into the north channel.
proc pin_y {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [expr {$y < $::north_middle ? $y + 1.0 : $y - 1.0}]
}

# Return the x of a pin's centre in microns.
proc pin_x {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Return the x of a top pin's centre in microns.
proc port_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Return the net of a top pin.
proc port_net {name} {
  return [get_nets [[[$::block findBTerm $name] getNet] getName]]
}

# clk trunk

# The clock pin stands on the south edge under the middle channel. Its root buffer in the strip
# drives a tap for the top's own registers, under which the tree builder makes their tree, and
# a trunk up the middle channel to the north channel's centre. From there a branch runs along
# the north channel to each partition's clk pin.
set partition_pins [get_pins u_*/clk]
set clock_net [port_net clk]
set clk_root [clock_buffer $clock_net [net_loads $clock_net] $root_buffer \
  [list [port_x clk] [expr {$top_strip_y + 2.0}]] clk_root]
set trunk_net [get_nets -of_objects [get_pins -of_objects $clk_root -filter "direction == output"]]
set own_sinks {}
foreach pin [net_loads $trunk_net] {
  if {[lsearch -exact $partition_pins $pin] < 0} {
    lappend own_sinks $pin
  }
}
set strip_tap [clock_buffer $trunk_net $own_sinks $trunk_buffer [list $middle_channel $strip_middle] clk_strip]

# Take the clock gates off the strip tap for now. Their own trees are short, so after the tree
# is built they hang on the net into the tap, a level above the free registers.
set strip_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  if {[lsearch -exact $own_sinks $clock_pin] >= 0} {
    lappend strip_gates $clock_pin
    [sta::sta_to_db_pin $clock_pin] disconnect
  }
}

# Take the scan outputs' pipeline flops off the strip tap too. They stand in the strip's south
# row under their partitions' scan pins, away from the top's other registers, and on the fifth
# build the tree builder's leaves out to those at the strip's ends came 72 ps late at SS with
# 119 ps of clock slew at TT. After the tree is built each group gets a leaf of its own.
set pipe_pins {}
foreach pin $own_sinks {
  if {[string match scan_out_pipe_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend pipe_pins $pin
    [sta::sta_to_db_pin $pin] disconnect
  }
}
puts "cts: [llength $pipe_pins] scan output pipeline flops off the strip tap"

# Each partition's pin gets a strong leaf buffer beside it, since the view of a partition
# without its own tree puts the whole clock net's load on the pin. The slices on each side share
# a branch buffer at the inner slice's pin, and the branches and control's leaf hang on the
# north root.
set leaf_buffer BUFx24_ASAP7_75t_L
foreach pin $partition_pins {
  set inst [lindex [split [get_full_name $pin] /] 0]
  set leaf($inst) [clock_buffer $trunk_net [list $pin] $leaf_buffer [list [pin_x $pin] [pin_y $pin]] clk_$inst]
}
foreach {side inner outer} {west u_slice1 u_slice0 east u_slice2 u_slice3} {
  set loads [get_pins -of_objects [list $leaf($inner) $leaf($outer)] -filter "direction == input"]
  clock_buffer $trunk_net $loads $trunk_buffer [list [pin_x [get_pins $inner/clk]] $north_middle] clk_$side
}
set north_loads {}
foreach pin [net_loads $trunk_net] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $strip_tap]} {
    lappend north_loads $pin
  }
}
set north_root [clock_buffer $trunk_net $north_loads $trunk_buffer [list $middle_channel $north_middle] clk_north]
clock_buffer $trunk_net [get_pins -of_objects $north_root -filter "direction == input"] $trunk_buffer \
  [list $middle_channel [expr {$strip_top + $slice_height / 2}]] clk_channel

# Repeat the trunk and branch wires at most every 45 um. Their wire delay does not scale with
# the corner as the strip's delay buffers do: with up to 85 ps of it on the outer slices'
# branches, the partitions came 98 ps earlier against the top's registers at SS than at FF.
set repeaters 0
foreach pin [get_pins -of_objects [get_cells {clk_channel* clk_north* clk_west* clk_east* clk_u_*}] \
  -filter "direction == input"] {
  set name clk_repeat_[get_full_name [get_cells -of_objects $pin]]
  incr repeaters [repeat_clock_wire $pin 45.0 $trunk_buffer $name]
}
puts "cts: $repeaters repeaters on the clk trunk and branches"

# pt_clk trunk

# The pass-through clock enters on the west edge of the strip. Its trunk runs to the strip's
# centre, and from there two branches of equal length and equal stages run to a tap in the
# middle of each stage's region, so that stage 1 and stage 2 see the same arrival. Registers
# in the west half of the strip hang on stage 1's tap and the rest on stage 2's.
set pt_net [port_net pt_clk]
set west_sinks {}
set east_sinks {}
foreach pin [net_loads $pt_net] {
  if {[pin_x $pin] < $die_width / 2} {
    lappend west_sinks $pin
  } else {
    lappend east_sinks $pin
  }
}
set pt_taps {}
set pt_tap_buffers {}
foreach side {west east} sinks [list $west_sinks $east_sinks] x [list [expr {$top_input_lane + $top_stage_width / 2}] [expr {$die_width - $top_stage_width / 2}]] {
  set buffer [clock_buffer $pt_net $sinks $trunk_buffer [list $x $strip_middle] pt_clk_$side]
  lappend pt_taps [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  lappend pt_tap_buffers $buffer

  # two repeaters from the tap back towards the centre
  set step [expr {($die_width / 2 - $x) / 3}]
  for {set k 1} {$k <= 2} {incr k} {
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    set buffer [clock_buffer $pt_net $loads $trunk_buffer [list [expr {$x + $k * $step}] $strip_middle] pt_clk_${side}_$k]
  }
}
set centre_loads [net_loads $pt_net]
set pt_centre [clock_buffer $pt_net $centre_loads $trunk_buffer [list [expr {$die_width / 2}] $strip_middle] pt_clk_centre]
set loads [get_pins -of_objects $pt_centre -filter "direction == input"]
foreach k {2 1} {
  set buffer [clock_buffer $pt_net $loads $trunk_buffer [list [expr {$k * $die_width / 6}] $strip_middle] pt_clk_trunk_$k]
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
}
clock_buffer $pt_net $loads $root_buffer [list 2.0 $strip_middle] pt_clk_root

# leaf trees

# The tree builder makes the trees under the taps alone: the strip's clk tap, the nets behind
# its clock gates, ring_clk from its pin and the two pass-through taps.
set strip_net [get_nets -of_objects [get_pins -of_objects $strip_tap -filter "direction == output"]]
set leaf_nets [list [get_full_name $strip_net] ring_clk {*}[lmap net $pt_taps {get_full_name $net}]]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
puts "cts: leaf trees under [join $leaf_nets {, }]"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 16 \
  -repair_clock_nets
report_cts -out_file $out/reports/5_1_cts_tree.rpt
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the partitions against the top's registers: each partition's clk pin, plus the
# insertion its view gives, must arrive with the mean of the top's own clk registers. The
# partitions' own trees hold more wire delay than the strip's, so the two corners cannot both
# meet. A partition may arrive up to 15 ps late at FF (fast_lateness) and never late at SS,
# which puts the smaller share on the hold of control's AXI4 inputs, with no room above control
# for hold buffers. When a partition comes late, the strip's tree is delayed first.
set tolerance 10e-12
set tap_input [get_pins -of_objects $strip_tap -filter "direction == input"]

# Delay the strip's tree by a line built as the branches are, trunk buffers 40 um apart, so
# that its delay scales with the corner as theirs does. With light delay buffers at one spot,
# whose delay is all cell delay, the top's registers came 53 to 70 ps later against the
# partitions' at SS than at FF. The line zigzags up and down the middle channel beside the
# trunk. In the strip, laid as a zigzag or as a loop round its centre, the global route took
# its wires round the crowded centre, which made the line 70 to 130 ps slower than balanced.
# In the channel its hops run side by side, and their coupling slows the extracted line by
# some 80 ps at SS, which the repair stage's balance on the extraction takes up.
set line [delay_clock $tap_input {partition_lead} $tolerance $trunk_buffer \
  [list $middle_channel [expr {$strip_top + 55.0}]] {0.0 -40.0}]
puts [format "cts: strip tree delayed by a line of %d stages, latest partition %.1f ps late" \
  [llength $line] [expr {-[partition_lead] * 1e12}]]

# Hang the clock gates on the net into the strip tap, and delay each until its registers
# arrive with the free ones.
set tap_net [sta::sta_to_db_net [get_nets -of_objects $tap_input]]
foreach clock_pin $strip_gates {
  [sta::sta_to_db_pin $clock_pin] connect $tap_net
}
estimate_parasitics -placement
foreach clock_pin $strip_gates {
  set gate [get_cells -of_objects $clock_pin]
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set box [[sta::sta_to_db_inst $gate] getBBox]
  repeat_clock_wire $clock_pin 45.0 $trunk_buffer clk_repeat_[string map {/ _ [ _ ] _ . _} [get_full_name $gate]]
  set stages [llength [delay_clock $clock_pin [list subtree_offset $gated clk] $tolerance $delay_buffer \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]]
  puts "cts: clock gate [get_full_name $gate] on the strip trunk, $stages delay stages"
}

# Group the pipeline flops along the row, no group wider than 30 um, and hang a leaf buffer
# for each group on the strip's delay line, delayed as the clock gates are.
set pipe_order [lsort -real -index 0 [lmap pin $pipe_pins {list [lindex [cell_centre $pin] 0] $pin}]]
set pipe_groups {}
set group {}
foreach entry $pipe_order {
  lassign $entry x pin
  if {[llength $group] && $x - [lindex $group 0 0] > 30.0} {
    lappend pipe_groups $group
    set group {}
  }
  lappend group $entry
}
if {[llength $group]} {
  lappend pipe_groups $group
}
set tap_driver [get_pins -of_objects [lindex $line end] -filter "direction == output"]
set count 0
foreach group $pipe_groups {
  set pins [lmap entry $group {lindex $entry 1}]
  set centre [lmap k {0 1} {expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [cell_centre $pin] $k}]] / [llength $pins]}}]

  # Feed the leaf from the strip's delay line as many stages before its end as the repeaters that
  # its wire takes, 45 um apart as on the trunk. Line stages and repeaters are the same buffer
  # at the same spacing, so the leaf then arrives early, and the delay stages below set it.
  # Hung on the net into the tap alone, that net spanned the strip with 89 fF on the sixth build,
  # and its 120 ps of wire delay at FF, which does not scale with the corner, put the partitions
  # 49 ps earlier against the top's registers at FF than at SS after the tree.
  lassign [cell_centre $tap_driver] tap_x tap_y
  set length [expr {abs($tap_x - [lindex $centre 0]) + abs($tap_y - [lindex $centre 1])}]
  set repeats [expr {max(0, int(ceil($length / 45.0)) - 1)}]
  set feed [lindex $line [expr {max(0, [llength $line] - 1 - $repeats)}]]
  set feed_net [get_nets -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect [sta::sta_to_db_net $feed_net]
  }

  # Estimate the feed net again with its new pins: the buffer insertion below stops on the stale
  # estimate (EST-0104).
  estimate_parasitics -placement
  set leaf_pipe [clock_buffer $feed_net $pins BUFx4_ASAP7_75t_L $centre clk_pipe_$count]
  repeat_clock_wire [get_pins -of_objects $leaf_pipe -filter "direction == input"] 45.0 $trunk_buffer \
    clk_repeat_pipe_$count
  set pipe_net [get_nets -of_objects [get_pins -of_objects $leaf_pipe -filter "direction == output"]]
  set stages [llength [delay_clock [get_pins -of_objects $leaf_pipe -filter "direction == input"] \
    [list subtree_offset $pipe_net clk] $tolerance $delay_buffer $centre]]
  puts [format "cts: %d pipeline flops on leaf clk_pipe_%d at x %.1f, %d delay stages" [llength $pins] $count \
    [lindex $centre 0] $stages]
  incr count
}

foreach pin $partition_pins {
  set inst [lindex [split [get_full_name $pin] /] 0]
  set stages [llength [delay_clock [get_pins -of_objects $leaf($inst) -filter "direction == input"] \
    [list partition_offset $pin] $tolerance $delay_buffer [list [pin_x $pin] $north_middle]]]
  puts "cts: [get_full_name $pin] $stages delay stages"
}

# Balance the two pass-through taps against each other in the same way, with stage 1 ahead of
# stage 2 by a lead. The inputs' hold check runs from the mean arrival with no outside delay
# to stage 1, so every picosecond that stage 1 arrives early is one of hold that its inputs
# need not carry; stage 2 launches the outputs as much later, where the outputs' setup has
# hundreds of picoseconds to spare, and the path from stage 1 to stage 2 gains it. On the
# second build, routing moved stage 1 26 ps later against stage 2 at FF than this balance had
# left it, so the lead keeps both stages within the sign-off window of 30 ps about the mean.
set stage1_lead 20e-12
proc stage_offset {tap other target} {
  return [expr {[tap_offset $tap $other pt_clk] - $target}]
}
lassign $pt_taps west_tap east_tap
if {[tap_offset $west_tap $east_tap pt_clk] < -$stage1_lead} {
  set late 0
  set measure [list stage_offset $west_tap $east_tap [expr {-$stage1_lead}]]
} else {
  set late 1
  set measure [list stage_offset $east_tap $west_tap $stage1_lead]
}
set tap [lindex $pt_tap_buffers $late]
set box [[sta::sta_to_db_inst $tap] getBBox]
set stages [llength [delay_clock [get_pins -of_objects $tap -filter "direction == input"] $measure $tolerance $delay_buffer \
  [list [expr {[$box xMin] / double($dbu)}] $strip_middle]]]
puts [format "cts: pass-through %s tap delayed by %d stages, stage 1 %.1f ps against stage 2" \
  [lindex {west east} $late] $stages [expr {[tap_offset $west_tap $east_tap pt_clk] * 1e12}]]
detailed_placement
estimate_parasitics -placement

# Fix the trees' cells and the registers where the balancing left them, as in the partitions,
# so that the repairs' legalization does not move registers off their leaves.
puts "cts: [fix_clocked_cells] clock tree cells and registers fixed in place"

# Read the constraints again, now that the tree is built, so that the port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
check_top_constraints
estimate_parasitics -placement

# repair setup at SS, then hold at FF
repair_design
repair_timing -setup -repair_tns 100

# Free the kit's hold buffers, which the xp rule bars, for hold repair alone. The pass-through
# inputs carry their delay cells from placement, in the lane west of stage 1.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# report the trees and timing at the slow and fast corners
estimate_parasitics -placement
report_clock_skew -setup -corner SS -digits 1 > $out/reports/5_1_cts_skew.rpt
report_clock_skew -hold -corner FF -digits 1 >> $out/reports/5_1_cts_skew.rpt
set figures [dict merge [timing_figures 5_1_cts] [block_figures] [tree_figures $out/reports/5_1_cts_clocks.rpt]]
save_stage 5_1_cts
write_figures 5_1_cts $figures
