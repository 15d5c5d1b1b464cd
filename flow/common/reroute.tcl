# Rerouting after a repair on routed wires

# Return a master's footprint: its name without the threshold flavour. The kit draws a cell's
# LVT, RVT and SLVT masters alike but for the implant, so a Vt swap moves no pin and needs no
# new wire.
proc footprint {master_name} {
  regsub {_(L|R|SL)$} $master_name {} name
  return $name
}

# Return each signal net's pins, their cells and places, to find the nets that a repair touches.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Take the wires off every net whose pins changed or moved since a net_pins record, so that
# the global and detailed routers route them again, and return their number.
proc unroute_touched {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Take the wires off every net that a detailed-route marker names, so that the router routes
# those nets afresh on their global-route guides, where its last passes could not clear them,
# and return the nets' number. The report names each marker's sources on its "srcs:" line, nets by name or
# with a "net:" prefix; instance pins and obstructions stay as they are.
proc unroute_marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      regsub {^net:} $source {} source
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names $source] < 0} {
        lappend names $source
      }
    }
  }
  if {$markers > 0 && [llength $names] == 0} {
    error "unroute_marker_nets: $markers markers in $report, but no net found on their srcs lines"
  }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [llength $names] nets of $markers markers to route again: [lrange $names 0 19]"
  return [llength $names]
}

# Return each core cell's footprint, place and orientation, to find the cells that a repair
# adds, resizes or moves. A Vt swap alone changes none of them.
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Lock every placed cell that keeps its footprint, so that legalization moves only the new and
# resized cells, and return the locked cells for unlock_cells.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of the cells that abut a new, resized or moved cell in its row.
# A new neighbour can take a pin's only access point, and the router then stops on the old
# wire (DRT-1231, seen on scan-enable pins next to hold buffers), so those nets are routed
# again with the rest.
proc unroute_neighbours {before} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu 0.5]
  set after [placed_cells]

  # cells by row
  set rows {}
  dict for {name cell} $after {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  # neighbours of the new, resized and moved cells within the gap, in the same row
  set changed 0
  set nets {}
  dict for {name cell} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
      continue
    }
    incr changed
    set box [[$block findInst $name] getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max neighbour
      if {$x_max >= [$box xMin] - $gap && $x_min <= [$box xMax] + $gap} {
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "reroute: $changed new, resized or moved cells, wires taken off $unrouted nets of them and their row neighbours"
  return $unrouted
}

# Take the wires off every net of a cell and of the cells within half a micron of it, in its
# own row and the rows above and below, and return their number.
proc unroute_around {inst} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu 0.5]
  set box [$inst getBBox]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $gap || [$other_box xMin] > [$box xMax] + $gap
        || [$other_box yMax] < [$box yMin] - $gap || [$other_box yMin] > [$box yMax] + $gap} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  return $unrouted
}

# Route the repaired database in detail, save it and report on its extracted wires. Where the
# router stops on a pin without an access point (DRT-1231), the pin's cell is added to
# 5_4_stopped.txt before the stage fails, so that route_retry.tcl can start a new session from
# 5_4_unrouted.odb with the wires off around it. The router keeps its own copy of the design
# within a session, and a retry there started from its stale state and did not converge.
proc finish_repair_route {overflow} {
  set out $::out
  set drc_report $out/reports/5_4_repair_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::route_repair_iterations} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> name]} {
      set file [open $out/5_4_stopped.txt a]
      puts $file $name
      close $file
      puts "repair: no access point on a pin of $name, added to $out/5_4_stopped.txt"
    }
    error $message
  }
  set markers [route_markers $drc_report]
  puts "repair: $markers violations left"
  if {[check_antennas -report_file $out/reports/5_4_repair_antennas.rpt]} {
    error "repair: antenna violations, see $out/reports/5_4_repair_antennas.rpt"
  }
  save_stage 5_4_repair

  # report on the extracted routes
  extract_routed $out/5_4_repair.spef
  set figures [dict merge [timing_figures 5_4_repair] [block_figures] [clock_figures clk]]
  dict set figures overflow $overflow
  dict set figures drc_markers $markers
  write_figures 5_4_repair $figures

  # Markers left here go on to the fill and GDS, where the sign-off's DRC check counts them, and
  # into the figures above; a first pass to GDS keeps going with them.
  if {$markers > 0} {
    puts "repair: WARNING $markers violations left, see $drc_report"
  }
}
