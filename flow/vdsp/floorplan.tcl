# Top floorplan

source flow/common/open.tcl
source flow/common/top_plan.tcl
source flow/common/pins.tcl
source flow/common/checks.tcl
open_stage 2_2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Return a length in microns from database units.
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# measure the partitions from their abstracts
set slices [lmap k {0 1 2 3} {$block findInst u_slice$k}]
set control [$block findInst u_control]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set control_width [microns [[$control getMaster] getWidth]]
set control_height [microns [[$control getMaster] getHeight]]
puts [format "floorplan: slices %.3f x %.3f um, control %.3f x %.3f um" \
  $slice_width $slice_height $control_width $control_height]

# Keep block origins on the site grid and the partitions' M5 pins on the top's M5 tracks. The
# partitions' pins sit on their own tracks, offset o from a multiple of the pitch. A pin of a
# block w wide then lands on a top track for an R0 origin on the pitch, and for an MY origin
# at 2o - w modulo the pitch.
set site_width 0.054
set row_height 0.27
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set m5_offset {}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M5" && $m5_offset eq ""} {
        set m5_offset [expr {fmod(([$shape xMin] + [$shape xMax]) / 2.0 / $dbu, $m5_pitch)}]
      }
    }
  }
}
if {$m5_offset eq ""} {
  error "floorplan: the lane slice has no M5 pin"
}
proc block_x {target width orient {direction down}} {
  set residue 0.0
  if {$orient eq "MY"} {
    set residue [expr {2 * $::m5_offset - $width}]
  }
  set step [expr {$direction eq "down" ? -1 : 1}]
  set sites [expr {$direction eq "down" ? floor($target / $::site_width) : ceil($target / $::site_width)}]
  for {set n 0} {$n < 64} {incr n} {
    set x [expr {($sites + $step * $n) * $::site_width}]
    set miss [expr {fmod($x - $residue, $::m5_pitch)}]
    if {$miss < 0} {
      set miss [expr {$miss + $::m5_pitch}]
    }
    if {$miss < 1e-4 || $::m5_pitch - $miss < 1e-4} {
      return [expr {round($x * 1000) / 1000.0}]
    }
  }
  error "floorplan: no origin for a $orient block near $target um"
}

# Stand the slices in lane order from west to east above the strip, each channel at most the
# plan's width. The strip is a whole number of rows.
set strip [expr {ceil($strip_height / $row_height) * $row_height}]
set slice_x {}
set x 0.0
foreach orient $slice_orients {
  set x [block_x $x $slice_width $orient]
  lappend slice_x $x
  set x [expr {$x + $slice_width + $channel_width}]
}
set channels {}
for {set k 1} {$k < $slice_count} {incr k} {
  lappend channels [format %.3f [expr {[lindex $slice_x $k] - [lindex $slice_x [expr {$k - 1}]] - $slice_width}]]
}

# Centre control over the slices' port windows: its west end lies a window's width west of
# slice 0's east edge, as in control's own floorplan.
set control_x [block_x [expr {[lindex $slice_x 0] + $slice_width - $control_window}] $control_width R0 up]

# The core runs from the strip's south edge to twelve rows above control, which hold the
# AXI4 pins' port and hold buffers. With four or eight rows the grid found no VSS strap on M7
# in that band (PDN-0179). A band of four rows outside the core along the south and north
# edges keeps the outer rails off the die edge and carries the nets from the edge pins to
# the cells.
set edge_band [expr {4 * $row_height}]
set port_rows [expr {12 * $row_height}]
set strip_y $edge_band
set slice_y [expr {$strip_y + $strip}]
set control_y [expr {floor(($slice_y + $slice_height + $channel_width) / $row_height) * $row_height}]
set north_channel [expr {$control_y - $slice_y - $slice_height}]
set core_top [expr {$control_y + ceil($control_height / $row_height) * $row_height + $port_rows}]
set die_width [expr {[lindex $slice_x end] + $slice_width}]
set die_height [expr {$core_top + $edge_band}]
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1), strip %.2f um, channels %s um, north channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip [join $channels " "] $north_channel]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $strip_y $die_width $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# place the partitions
foreach inst $slices x $slice_x orient $slice_orients {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
place_macro -macro_name [$control getName] -location [list $control_x $control_y] -orientation R0 -exact
$control setPlacementStatus FIRM
check_macros

# Every slice control port must lie under control.
set control_box [$control getBBox]
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![regexp {^(mv|ld|st|flag)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] < [$control_box xMin] || [$box xMax] > [$control_box xMax]} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not under control"
    }
  }
}
puts "floorplan: every slice control port lies under control"

# Cut the rows around the partitions and insert taps in the top's own area: the strip, the
# channels and the corners beside control. The row that abuts a partition's north or south
# edge goes too, because its outer rail would lie half on the partition's edge, where the
# partition has a rail of its own.
set block_halo_x [expr {4 * $site_width}]
set tap_distance 25
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo_x -halo_width_y [expr {$row_height / 2}]

# Return the centre x of a partition's pin in the top, in microns.
proc pin_x {inst name} {
  set box [[$inst findITerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Place a top pin on an edge on the free M5 track nearest to a given x.
set used_tracks {}
proc place_pin_at {name edge x} {
  set layer [[ord::get_db_tech] findLayer M5]
  set width [microns [$layer getWidth]]
  set depth [expr {4 * $width}]
  set track [expr {round(($x - $::m5_offset) / $::m5_pitch)}]
  for {set n 0} {[dict exists $::used_tracks $edge$track]} {incr n} {
    set track [expr {$track + ($n % 2 ? $n : -$n)}]
  }
  dict set ::used_tracks $edge$track $name
  set x [expr {$::m5_offset + $track * $::m5_pitch}]
  if {$edge eq "N"} {
    set y [expr {$::die_height - $depth / 2}]
  } else {
    set y [expr {$depth / 2}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $depth]
}

# Each pass-through stage stands in a region this wide at its end of the strip. Stage 1 stands
# east of a lane along the west pins, which holds each input's port buffer, hold delay cells
# and reset gate in the order that the signal passes them. With the region at the edge, those
# cells could stand only east of the registers: on the second build the hold buffers that
# repair added there crowded one column to over its area, and the repair route stalled there.
set stage_width 12.0
set input_lane 10.0

# Put every AXI4 pin on the north edge straight above its pin on control, west and east of
# the instruction memories.
set axi 0
foreach port [get_ports axi_*] {
  set name [get_full_name $port]
  place_pin_at $name N [pin_x $control $name]
  incr axi
}

set centre [expr {$die_width / 2}]

# Put each partition's scan pair on the south edge under its own scan pins, so that the
# chain runs straight up on M7.
set partition_scan 0
foreach inst [concat $slices [list $control]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set bterms [$net getBTerms]

    # a scan output reaches its port through its pipeline flop
    foreach load [$net getITerms] {
      if {[string match scan_out_pipe_* [[$load getInst] getName]] && [[$load getMTerm] getName] eq "SI"} {
        set bterms [[[[$load getInst] findITerm QN] getNet] getBTerms]
      }
    }
    foreach bterm $bterms {
      place_pin_at [$bterm getName] S [pin_x $inst [[$iterm getMTerm] getName]]
      incr partition_scan
    }
  }
}

# Put the core clock, the ring ports, the core reset, the test controls and the top's own scan
# pairs on clk and ring_clk on the south edge at the centre, where the top's own clk
# registers, the ring slave and the reset synchronizers stand, inputs west of outputs. The
# clock pin stands below the middle channel, up which the partitions' clock branch runs. The
# global router gives M7 over a partition no capacity, so a clock pin on the north edge over
# control could not reach the north channel. The pass-through chain runs from stage 1 to
# stage 2, so its pair goes to the two ends.
set ring_pins [list clk ring_rst_n ring_clk {*}[port_bits ring_in_*] \
  rst_n por_n scan_en test_mode scan_in\[40\] scan_in\[41\] scan_in\[42\] \
  scan_out\[40\] scan_out\[41\] scan_out\[42\] {*}[port_bits ring_out_*]]
set ring_span [expr {[llength $ring_pins] * 4 * $m5_pitch}]
place_edge_pins $ring_pins S [expr {$centre - $ring_span / 2}] [expr {$centre + $ring_span / 2}] M5
place_pin_at scan_in\[43\] S [expr {$input_lane + $stage_width / 2}]
place_pin_at scan_out\[43\] S [expr {$die_width - $stage_width / 2}]

# Bring the pass-through bus in on the west edge of the strip and out on the east edge, bit
# for bit at the same height, with its clock and reset in the middle of the inputs.
set pass_inputs [linsert [port_bits pt_in_data*] 144 pt_clk pt_rst_n]
set pass_outputs [linsert [port_bits pt_out_data*] 144 {} {}]
set tracks [layer_tracks M4 [expr {$strip_y + 0.5}] [expr {$slice_y - 0.5}]]
set step [expr {double([llength $tracks]) / [llength $pass_inputs]}]
set m4_width [microns [[$tech findLayer M4] getWidth]]
set pin_depth [expr {4 * $m4_width}]
foreach input $pass_inputs output $pass_outputs n [lsearch -all $pass_inputs *] {
  set y [lindex $tracks [expr {int(($n + 0.5) * $step)}]]
  place_pin -pin_name $input -layer M4 -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth $m4_width]
  if {$output ne ""} {
    place_pin -pin_name $output -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] $y] \
      -pin_size [list $pin_depth $m4_width]
  }
}
puts "floorplan: $axi AXI4 pins, $partition_scan partition scan pins, [llength $ring_pins] ring and test pins, [llength $pass_inputs] west and 288 east pins"

# Keep the pass-through stages at their edges, stage 1 east of the input lane in the west end
# of the strip and stage 2 in the east end.
foreach {stage pattern x_min x_max} [list pt_stage1 pt_stage1_data* $input_lane [expr {$input_lane + $stage_width}] \
    pt_stage2 pt_out_data* [expr {$die_width - $stage_width}] $die_width] {
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($strip_y * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($slice_y * $dbu)}]
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: %d flops of %s kept in x %.1f to %.1f um" $members $stage $x_min $x_max]
}

# record the plan figures for the later stages
set plan [open $out/plan.tcl w]
puts $plan "set top_strip_y $strip_y"
puts $plan "set top_strip $strip"
puts $plan "set top_channels {$channels}"
puts $plan "set top_north_channel $north_channel"
puts $plan "set top_slice_x {$slice_x}"
puts $plan "set top_control_x $control_x"
puts $plan "set top_input_lane $input_lane"
puts $plan "set top_stage_width $stage_width"
close $plan

save_stage 2_3_floorplan
