# Markers at supply via stacks

# The supply via stacks from the M2 rails to the M5 straps leave an M3 pad at every rail, which
# blocks the M3 tracks on both sides of it. Under the slice's control port window the repair's
# route left its last markers against those pads on every pass (17 on the seventh, M2 and M3
# signal against VDD or VSS), so each stack that a marker touches is taken out, and the nets of
# every marker are routed again. The rail keeps its feeds through the stacks of the straps on
# either side, 2.16 um away.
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
open_stage 5_4_repair
set block [ord::get_db_block]
set report $out/reports/5_4_repair_drc.rpt
set markers [route_markers $report]

# Return the markers of a detailed-route report as lists of sources, layer and box in microns.
proc read_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set found {}
  foreach {match sources x_min y_min x_max y_max layer} [regexp -all -inline $pattern $text] {
    set names {}
    foreach source $sources {
      regsub {^net:} $source {} source
      lappend names $source
    }
    lappend found [list $names $layer [list $x_min $y_min $x_max $y_max]]
  }
  return $found
}

# Return a supply net's via stack shapes that come within a gap of a box in microns. A stack's
# shapes are the vias and pads between the rails and the straps, none longer than a micron, so
# the rails and straps themselves stay.
proc stack_shapes {net box gap} {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x_min y_min x_max y_max
  set gap [ord::microns_to_dbu $gap]
  set limit [ord::microns_to_dbu 1.0]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getDX] > $limit || [$shape getDY] > $limit} {
        continue
      }
      if {[$shape xMax] < $x_min - $gap || [$shape xMin] > $x_max + $gap
          || [$shape yMax] < $y_min - $gap || [$shape yMin] > $y_max + $gap} {
        continue
      }
      lappend shapes $shape
    }
  }
  return $shapes
}

if {$markers == 0} {
  puts "clear: the repair left no markers"
  set removed 0
  set rerouted 0
  set markers_after 0
  save_stage 5_4_clear
  file copy -force $out/5_4_repair.spef $out/5_4_clear.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $out/5_4_clear.spef
  }
} else {
  set found [read_markers $report]
  if {[llength $found] != $markers} {
    error "clear: $markers markers in $report, [llength $found] read"
  }

  # Find each stack that a signal-to-supply marker touches, and all of its shapes: those within
  # the marker's gap, grown to the stack's full height of vias and pads above one rail.
  set stacks {}
  foreach marker $found {
    lassign $marker names layer box
    if {$layer ni {M2 M3 M4}} {
      continue
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach shape [stack_shapes $net $box 0.05] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        dict set stacks "$name $x $y" [list $net $x $y]
      }
    }
  }
  set removed 0
  set taken {}
  dict for {key stack} $stacks {
    lassign $stack net x y
    set centre [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach shape [stack_shapes $net [concat $centre $centre] 0.06] {
      if {[lsearch -exact $taken $shape] < 0} {
        lappend taken $shape
      }
    }
  }
  foreach shape $taken {
    odb::dbSBox_destroy $shape
    incr removed
  }
  puts "clear: $removed via and pad shapes of the supply stacks at [dict size $stacks] marker points taken out"

  # Route the markers' nets again, from new global routes.
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set rerouted [unroute_marker_nets $report]
  set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/5_4_clear_congestion.rpt]
  if {$overflow > 0} {
    error "clear: $overflow overflow, see $out/reports/5_4_clear_congestion.rpt"
  }
  set drc_report $out/reports/5_4_clear_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_repair_iterations
  set markers_after [route_markers $drc_report]
  puts "clear: $markers_after violations left"
  global_connect
  check_supplies {VDD VSS}
  if {[check_antennas -report_file $out/reports/5_4_clear_antennas.rpt]} {
    error "clear: antenna violations, see $out/reports/5_4_clear_antennas.rpt"
  }
  save_stage 5_4_clear
  extract_routed $out/5_4_clear.spef
}

# report on the extracted routes
set ::clock_tree_built 1
read_constraints
set figures [dict merge [timing_figures 5_4_clear] [block_figures] [clock_figures clk]]
dict set figures stack_shapes_removed $removed
dict set figures drc_markers $markers_after
write_figures 5_4_clear $figures
if {$markers_after > 0} {
  puts "clear: WARNING $markers_after violations left, see $out/reports/5_4_clear_drc.rpt"
}
