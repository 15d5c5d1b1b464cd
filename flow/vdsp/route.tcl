# Top global route and repair

set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/vdsp/checks.tcl
source flow/common/report.tcl
source flow/common/pins.tcl
source flow/common/routing.tcl
source flow/vdsp/clocks.tcl
source $out/plan.tcl
open_stage 5_1_cts
set ::clock_tree_built 1
read_constraints
check_top_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# route with a quarter of each layer's tracks kept for the detailed router
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set overflow [route_overflow -congestion_report_file $out/reports/5_2_grt_congestion.rpt]
puts "route: overflow $overflow after the first route"
if {$overflow > 0} {
  error "route: $overflow overflow, see $out/reports/5_2_grt_congestion.rpt"
}

# Repair slew and capacitance, then setup at SS and hold at FF, on the routed wires. The
# partitions' reset and test branches are let go for repair, which must buffer their long
# wires, but repair removes no buffer, so that the branches keep to the channels.
unset_dont_touch [get_cells partition_*]
estimate_parasitics -global_routing
# The detailed wires of the strip's long nets come out longer than their global routes: on the
# second build 168 pins broke the slew limit at SS after detailed routing, against 44 here.
# Repair here to a fifth under the limit.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
route_overflow -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# Free the kit's hold buffers, which the xp rule bars, for hold repair alone. The pass-through
# inputs carry their delay cells from placement, in the lane west of stage 1.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/5_2_grt_congestion.rpt]
if {$overflow > 0} {
  error "route: $overflow overflow after repair, see $out/reports/5_2_grt_congestion.rpt"
}
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Return, for each routing layer of a direction, the nets whose route guides cross a cut line
# and the layer's free tracks on it. A cut at x counts horizontal layers between two y, and a
# cut at y counts vertical layers between two x. Tracks under supply straps are not free.
proc cut_use {axis position from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set at [expr {round($position * $dbu)}]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set direction [expr {$axis eq "x" ? "HORIZONTAL" : "VERTICAL"}]
  set use {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} {
      continue
    }
    set name [$layer getName]
    if {[lsearch -exact [layer_range $::signal_layers] $name] < 0} {
      continue
    }

    # nets whose guides on this layer span the cut
    set nets 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $name} {
          continue
        }
        set box [$guide getBox]
        if {$axis eq "x"} {
          set crosses [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $low && [$box yMin] < $high}]
        } else {
          set crosses [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $low && [$box xMin] < $high}]
        }
        if {$crosses} {
          incr nets
          break
        }
      }
    }

    # tracks on the cut that no supply strap covers
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $name} {
            continue
          }
          if {$axis eq "x" && [$shape xMin] <= $at && [$shape xMax] >= $at} {
            lappend straps [list [$shape yMin] [$shape yMax]]
          } elseif {$axis eq "y" && [$shape yMin] <= $at && [$shape yMax] >= $at} {
            lappend straps [list [$shape xMin] [$shape xMax]]
          }
        }
      }
    }
    set free 0
    foreach track [layer_tracks $name $from $to] {
      set point [expr {round($track * $dbu)}]
      set covered 0
      foreach strap $straps {
        if {$point >= [lindex $strap 0] && $point <= [lindex $strap 1]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr free
      }
    }
    dict set use $name [list $nets $free]
  }
  return $use
}

# Return the layers between the first and last of a range such as {M2 M7}.
proc layer_range {range} {
  set names {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq [lindex $range 0]} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq [lindex $range end]} {
      break
    }
  }
  return $names
}

# Report one cut: nets and free tracks per layer, and the total.
proc report_cut {file label axis position from to} {
  set use [cut_use $axis $position $from $to]
  set nets 0
  set free 0
  set items {}
  dict for {layer figures} $use {
    lassign $figures layer_nets layer_free
    incr nets $layer_nets
    incr free $layer_free
    lappend items "$layer $layer_nets/$layer_free"
  }
  set line [format "%-34s %4d nets on %4d free tracks (%s)" $label $nets $free [join $items ", "]]
  puts $file $line
  puts "route: $line"
  return $nets
}

# Measure the strip across its width, each channel between slices at mid-height, and the
# north channel at the centre.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set slice_width [expr {double([[[$block findInst u_slice0] getMaster] getWidth]) / $dbu}]
set slice_height [expr {double([[[$block findInst u_slice0] getMaster] getHeight]) / $dbu}]
set report [open $out/reports/5_2_grt_tracks.rpt w]
puts $report "Route guides crossing each cut, per layer as nets/free tracks"
set strip_top [expr {$top_strip_y + $top_strip}]
set strip_centre [report_cut $report "strip at the centre" x [expr {$die_width / 2}] $top_strip_y $strip_top]
set strip_peak $strip_centre
foreach x [concat [lmap origin $top_slice_x {expr {$origin + $slice_width / 2}}] \
    [lmap origin [lrange $top_slice_x 1 end] width $top_channels {expr {$origin - $width / 2}}]] {
  set nets [report_cut $report [format "strip at x %.1f um" $x] x $x $top_strip_y $strip_top]
  set strip_peak [expr {max($strip_peak, $nets)}]
}
set channel_peak 0
set middle [expr {$strip_top + $slice_height / 2}]
foreach origin [lrange $top_slice_x 1 end] width $top_channels {
  set nets [report_cut $report [format "channel at x %.1f um" [expr {$origin - $width / 2}]] y $middle \
    [expr {$origin - $width}] $origin]
  set channel_peak [expr {max($channel_peak, $nets)}]
}
set north_from [expr {$strip_top + $slice_height}]
report_cut $report "north channel at the centre" x [expr {$die_width / 2}] $north_from [expr {$north_from + $top_north_channel}]
close $report

# timing on the global route's parasitics
estimate_parasitics -global_routing
set figures [dict merge [timing_figures 5_2_grt] [block_figures] [tree_figures $out/reports/5_2_grt_clocks.rpt]]
dict set figures overflow $overflow
dict set figures strip_centre_nets $strip_centre
dict set figures strip_peak_nets $strip_peak
dict set figures channel_peak_nets $channel_peak
save_stage 5_2_grt
write_figures 5_2_grt $figures
