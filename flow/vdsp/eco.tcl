# Top: last slew, capacitance and hold fixes on the routed wires

# The repair's full route moves wires again after its repair, so a few long nets of the strip
# come out over the slew limit (21 pins on the third build), and hold moves by a few ps. Each
# missed net's driver first takes its SLVT flavour, and cells on paths below the hold floor a
# slower one; the kit draws the flavours alike but for the implant, so no wire moves. The
# resizer then buffers the slew misses that are left and the whole top is routed again. The
# stage fails on route markers; pins left over a limit are reported.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/extract.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/vdsp/checks.tcl
source flow/vdsp/clocks.tcl
open_stage 5_4_repair
set block [ord::get_db_block]
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_4_repair.spef
}
set ::clock_tree_built 1
read_constraints
check_top_constraints

# Return the pins that break a slew, capacitance or fanout limit at either corner. Every row
# that the report marks as violated must be read.
proc electrical_misses {} {
  set found {}
  foreach corner $::stage_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
    set text [sta::redirect_string_end]
    set rows [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text]
    if {[llength $rows] / 2 != [regexp -all {\(VIOLATED\)} $text]} {
      error "electrical_misses: [regexp -all {\(VIOLATED\)} $text] violations at $corner, [expr {[llength $rows] / 2}] read"
    }
    foreach {row pin} $rows {
      dict set found $pin 1
    }
  }
  return [dict keys $found]
}

# Return the top's own cells that drive the nets of some pins.
proc miss_drivers {pins} {
  set drivers {}
  foreach name $pins {
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}

# Tie cells: synthesis leaves one tie-high for the set pins and first stages of all five reset
# and flag synchronizers, whose net spans the die (12 pins at 332 to 352 ps of slew on the
# seventh build), and a tie-low with no load. Each tied pin takes a tie cell of its own beside
# it, and a tie cell with no load is removed. The new cells are legalized and routed with the
# buffers below.
proc split_ties {} {
  set changed 0
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)x} $master -> level]} {
      continue
    }
    set net [[$inst findITerm [string index $level 0]] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [$net getITermCount] + [$net getBTermCount] - 1}]
    if {$loads == 0} {
      puts "eco: tie cell [$inst getName] ($master) has no load and is removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr changed
    } elseif {$loads > 1} {
      dict set masters $master [string index $level 0]
    }
  }
  foreach {master port} $masters {
    set count [llength [get_cells -hierarchical -filter "ref_name == $master"]]
    repair_tie_fanout -separation 0.5 [get_lib_pins $master/$port]
    incr changed [expr {[llength [get_cells -hierarchical -filter "ref_name == $master"]] - $count}]
  }
  return $changed
}
set ties_split [split_ties]
puts "eco: $ties_split tie cells added or removed"

set misses [electrical_misses]
set misses_before [llength $misses]
puts "eco: $misses_before pins over a limit"

# threshold swaps on the missed nets' drivers
set swapped 0
foreach inst [miss_drivers $misses] {
  set master [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $master {_SL} name]} {
    set faster [[ord::get_db] findMaster $name]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
}
set misses [electrical_misses]
puts "eco: $swapped drivers swapped to SLVT, [llength $misses] pins over a limit"

# Hold at both corners. Sign-off's first run on the third build read hold at SS -3.3 ps on four
# rotate inputs from the slices: the partitions' registers arrive up to 137 ps before the top's
# at SS and only 43 ps before at FF, so the slow corner's hold binds there, where the flow's
# repair, which met it at FF, had little room after the full route moved the wires. No path
# may end below the floor at either corner: each cell of its data path takes its next slower
# flavour where setup at SS through it keeps the guard and no slew miss is added. A path with
# no such cell is passed over and named.
set hold_floor 6.0
set setup_guard 10.0

# Return the worst hold path at a corner whose endpoint is not among those passed over.
proc worst_hold_path {corner passed} {
  foreach path [find_timing_paths -path_delay min -corner $corner -endpoint_path_count 1 \
      -group_path_count [expr {[llength $passed] + 1}]] {
    if {[lsearch -exact $passed [get_full_name [get_property $path endpoint]]] < 0} {
      return $path
    }
  }
  return ""
}

# Return the top's own cells on a path's data path, in order, each once.
proc path_cells {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Return the worst setup slack at SS through a cell's outputs, in ps.
proc setup_through {inst} {
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -corner SS -through $outputs]
  if {$paths eq ""} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

# Slow the cells of every path below the hold floor at both corners, and return how many took
# a slower flavour. The flavours are drawn alike, so no wire moves and an extraction stands.
proc slow_for_hold {} {
  set slew_count [llength [electrical_misses]]
  set slowed 0
  set passed {}
  foreach corner {SS FF} {
    while {1} {
      set path [worst_hold_path $corner $passed]
      if {$path eq "" || [get_property $path slack] >= $::hold_floor} {
        break
      }
      set moved 0
      foreach inst [path_cells $path] {
        if {[$inst isDoNotTouch]} {
          continue
        }
        if {![regsub {_SL$} [[$inst getMaster] getName] {_L} name] && ![regsub {_L$} [[$inst getMaster] getName] {_R} name]} {
          continue
        }
        set slower [[ord::get_db] findMaster $name]
        if {$slower eq "NULL"} {
          continue
        }
        set previous [$inst getMaster]
        $inst swapMaster $slower
        if {[setup_through $inst] < $::setup_guard || [llength [electrical_misses]] > $slew_count} {
          $inst swapMaster $previous
        } else {
          incr moved
          incr slowed
        }
      }
      if {$moved == 0} {
        set endpoint [get_full_name [get_property $path endpoint]]
        lappend passed $endpoint
        puts "eco: hold [format %.1f [get_property $path slack]] ps at $corner at $endpoint, no cell left to slow"
      }
    }
  }
  return $slowed
}

set slowed [slow_for_hold]
puts "eco: $slowed cells slowed for hold, worst hold [format %.1f [sta::worst_slack -min -corner SS]] ps at SS,\
  [format %.1f [sta::worst_slack -min -corner FF]] ps at FF"

# Buffer what is left. The resizer times the nets that it changes on Steiner trees of the
# placement, and every other net on its extracted wires.
set touched 0
set markers 0
if {[llength $misses] || $ties_split} {
  foreach net [$block getNets] {
    $net clearGuides
  }
  estimate_parasitics -placement
  foreach corner $stage_corners {
    read_spef -corner $corner $out/5_4_repair.spef
  }
  set before [net_pins]
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}

  # Route the whole top again, as the repair does: on the third build a route of the 35 touched
  # nets alone held at 35 markers (M1 and M2 spacing) from its third pass on.
  set touched [unroute_touched $before]
  puts "eco: $touched nets with changed or moved pins"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  set overflow [route_overflow -congestion_report_file $out/reports/5_5_eco_congestion.rpt]
  if {$overflow > 0} {
    error "eco: $overflow overflow, see $out/reports/5_5_eco_congestion.rpt"
  }
  set drc_report $out/reports/5_5_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
  set markers [route_markers $drc_report]
  puts "eco: $markers violations left"
} else {
  set drc_report $out/reports/5_5_eco_drc.rpt
  file copy -force $out/reports/5_4_repair_drc.rpt $drc_report
}
save_stage 5_5_eco

# report on the extracted routes, and fail on markers or misses left
if {$touched > 0} {
  extract_routed $out/5_5_eco.spef
} else {
  file copy -force $out/5_4_repair.spef $out/5_5_eco.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $out/5_5_eco.spef
  }
}

# The new route can leave a few other pins over a limit: their drivers take the SLVT flavour
# too, which moves no wire, so the extraction stands.
set misses [electrical_misses]
if {[llength $misses]} {
  set late_swaps 0
  foreach inst [miss_drivers $misses] {
    if {[regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} name] && [set faster [[ord::get_db] findMaster $name]] ne "NULL"} {
      $inst swapMaster $faster
      incr late_swaps
    }
  }
  incr swapped $late_swaps
  puts "eco: $late_swaps more drivers swapped to SLVT after the route"
  save_stage 5_5_eco
}

# Return the next stronger master of a cell's family and flavour (INVx2 to INVx3), or "".
proc stronger_master {master_name} {
  if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> family whole part fast flavour]} {
    return ""
  }
  set drive [expr {$whole + ($part eq "" ? 0.0 : double("0.[string range $part 1 end]"))}]
  set best ""
  set best_drive inf
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(SL|L|R)$} $name -> other_family other_whole other_part other_fast other_flavour]} {
        continue
      }
      if {$other_family ne $family || $other_flavour ne $flavour} {
        continue
      }
      set other [expr {$other_whole + ($other_part eq "" ? 0.0 : double("0.[string range $other_part 1 end]"))}]
      if {$other > $drive && $other < $best_drive} {
        set best $master
        set best_drive $other
      }
    }
  }
  return $best
}

# Return the x at which an instance can take a wider master in its own row without touching
# another cell, growing east or else west, or "" where neither side has room.
proc room_for {inst master} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set core [$block getCoreArea]
  foreach x [list [$box xMin] [expr {[$box xMin] - $grow}]] {
    set x_min $x
    set x_max [expr {$x + [$master getWidth]}]
    if {$x_min < [$core xMin] || $x_max > [$core xMax]} {
      continue
    }
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $x
    }
  }
  return ""
}

# A driver that already has its SLVT flavour and still misses the slew limit after the route
# (two strip inverters on the fourth build, 332 ps) takes its family's next size in place where
# its row has room, and only its nets and those of its neighbours are routed again. Where the
# row is full (a rotate input inverter on the eighth build, 330 ps), the resized cell alone is
# legalized to the nearest free sites.
set late_resized 0
set misses [electrical_misses]
if {[llength $misses]} {
  set before [net_pins]
  set cells_before [placed_cells]
  foreach {layer adjustment} [list [join $signal_layers -] 0.25] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set resized {}
  set displaced 0
  foreach inst [miss_drivers $misses] {
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "eco: no stronger master for [$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    set x [room_for $inst $master]
    $inst swapMaster $master
    if {$x eq ""} {
      puts "eco: no room beside [$inst getName] for [$master getName], it is legalized alone"
      incr displaced
    } else {
      $inst setLocation $x [lindex [$inst getLocation] 1]
    }
    lappend resized $inst
  }
  if {$displaced} {
    set locked [lock_unchanged $cells_before]
    detailed_placement
    unlock_cells $locked
  }
  set late_resized [llength $resized]
  if {$late_resized} {
    set unrouted [unroute_touched $before]
    foreach inst $resized {
      incr unrouted [unroute_around $inst]
    }
    puts "eco: $late_resized drivers resized, $displaced of them moved, $unrouted nets to route again"
    set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/5_5_eco_congestion.rpt]
    if {$overflow > 0} {
      error "eco: $overflow overflow after the resizing, see $out/reports/5_5_eco_congestion.rpt"
    }
    check_placement -verbose
    global_connect
    check_supplies {VDD VSS}
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
    set markers [route_markers $drc_report]
    puts "eco: $markers violations left after the resizing"
    save_stage 5_5_eco

    # The extraction corner exists already where the full route above was extracted.
    if {$touched > 0} {
      extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
      write_spef $out/5_5_eco.spef
      foreach corner $stage_corners {
        read_spef -corner $corner $out/5_5_eco.spef
      }
    } else {
      extract_routed $out/5_5_eco.spef
    }
  }
}
# The full route above moves the strip's wires and the resizer's buffers and sizes change the
# data paths: on the sixth build hold at FF went from +1.0 ps before the route to -18.1 ps after
# it, on rotate inputs from slice 1. The paths that the new wires put below the floor are slowed
# again on the extracted routes; no wire moves, so the extraction and the route stand.
set late_slowed [slow_for_hold]
if {$late_slowed} {
  incr slowed $late_slowed
  puts "eco: $late_slowed more cells slowed for hold after the route, worst hold\
    [format %.1f [sta::worst_slack -min -corner SS]] ps at SS, [format %.1f [sta::worst_slack -min -corner FF]] ps at FF"
  save_stage 5_5_eco
}

# Paths with no cell left to slow take hold buffers, legalized alone, and only their nets and
# those beside them are routed again: on the sixth build a control output into the top's
# configuration bridge stayed at -14 ps at FF with both of its cells at RVT already.
set hold_buffers 0
if {[sta::worst_slack -min -corner SS] < 0 || [sta::worst_slack -min -corner FF] < 0} {
  foreach {layer adjustment} [list [join $signal_layers -] 0.25] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $stage_corners {
    read_spef -corner $corner $out/5_5_eco.spef
  }
  set before [net_pins]
  set cells_before [placed_cells]
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_floor -setup_margin $setup_guard
  set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  set hold_buffers [expr {[dict size [placed_cells]] - [dict size $cells_before]}]

  # legalize the new cells only
  set locked [lock_unchanged $cells_before]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}

  set neighbours [unroute_neighbours $cells_before]
  set unrouted [unroute_touched $before]
  puts "eco: $hold_buffers hold buffers, $unrouted nets to route again, and $neighbours nets beside them"
  set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/5_5_eco_congestion.rpt]
  if {$overflow > 0} {
    error "eco: $overflow overflow after the hold buffers, see $out/reports/5_5_eco_congestion.rpt"
  }
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
  set markers [route_markers $drc_report]
  puts "eco: $markers violations left after the hold buffers"
  save_stage 5_5_eco

  # The extraction corner exists already where a route above was extracted.
  if {$touched > 0 || $late_resized > 0} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/5_5_eco.spef
    foreach corner $stage_corners {
      read_spef -corner $corner $out/5_5_eco.spef
    }
  } else {
    extract_routed $out/5_5_eco.spef
  }
  puts "eco: worst hold [format %.1f [sta::worst_slack -min -corner SS]] ps at SS,\
    [format %.1f [sta::worst_slack -min -corner FF]] ps at FF after the hold buffers"
}
set misses_after [llength [electrical_misses]]
set figures [dict merge [timing_figures 5_5_eco] [block_figures] [tree_figures $out/reports/5_5_eco_clocks.rpt]]
dict set figures swapped $swapped
dict set figures slowed $slowed
dict set figures hold_SS_ps [format %.1f [sta::worst_slack -min -corner SS]]
dict set figures nets_rerouted $touched
dict set figures late_resized $late_resized
dict set figures hold_buffers $hold_buffers
dict set figures ties_split $ties_split
dict set figures electrical_before $misses_before
dict set figures electrical_after $misses_after
dict set figures drc_markers $markers
write_figures 5_5_eco $figures
# Markers stop the stage. Pins still over a limit go on to the final layout, where sign-off's
# electrical check counts them, and into the figures above.
if {$markers > 0} {
  file rename -force $out/5_5_eco.odb $out/5_5_eco_open.odb
  error "eco: $markers markers left, see $drc_report and 5_5_eco_open.odb"
}
if {$misses_after > 0} {
  puts "eco: WARNING $misses_after pins over a limit left, see $out/reports/5_5_eco_electrical.rpt"
}
