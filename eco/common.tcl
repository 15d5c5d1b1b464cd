# Session and procedures that both layout ECOs share

set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/extract.tcl
source flow/common/netlist.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/$level/route.tcl

set start $::env(ECO_START)
set out $::env(ECO_OUT)
file mkdir $out/reports
source $::env(ECO_MATCH)

# Open the start and time it on its own extraction. A new extraction here would drop the
# router's patches from the database that the ECO saves, so the start's SPEF from the flow is
# read instead. Return the start's timing figures.
proc open_start {} {
  read_db $::start
  set_dont_use [get_lib_cells $::dont_use_cells]
  set start_spef [file rootname $::start].spef
  if {![file exists $start_spef]} {
    error "eco: no extraction $start_spef beside the start database"
  }
  foreach corner $::stage_corners {
    read_spef -corner $corner $start_spef
  }
  set ::clock_tree_built 1
  read_constraints
  return [timing_figures eco_start]
}

# Return a net of the database by name, or stop.
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

# Add a gate with its inputs on the given nets, and return its new output net.
proc add_gate {name master_name inputs output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master ${name}_gate]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $output] connect $net
  lappend ::eco_gates $inst
  puts "eco: added ${name}_gate ($master_name)"
  return $net
}

# Return the centre of the placed cells that drive a cell's inputs and take its output.
proc anchor {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[$iterm isOutputSignal] != [$other isOutputSignal]} {
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Legalize the new gates alone, the start's cells held, then fill the rest of the cleared space
# with fill cells named by the prefix.
proc legalize_new_cells {cells_before prefix} {
  set locked [lock_unchanged $cells_before]
  detailed_placement
  unlock_cells $locked
  set fillers {}
  foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement -prefix $prefix $fillers
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}
}

# Count the logic cells added and moved against the start, and stop if a cell of the start
# moved or more than 400 changed. The fill is left out, as it is in sign-off's count. Return the
# two counts.
proc count_changes {cells_before cells_after} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  dict for {name cell} $cells_after {
    if {[sta::find_liberty_cell [[[$block findInst $name] getMaster] getName]] eq "NULL"} {
      continue
    }
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $cell} {
      incr moved
      puts "eco: cell $name moved from [lindex [dict get $cells_before $name] 1] to [lindex $cell 1]"
    }
  }
  puts "eco: $added cells added, $moved moved"
  if {$moved > 0} {
    error "eco: $moved cells of the start moved"
  }
  if {$added + $moved > 400} {
    error "eco: $added cells added and $moved moved, more than 400"
  }
  return [list $added $moved]
}

# Route the unrouted nets in detail and stop on any marker or antenna violation. A route that
# stops on a pin without an access point (DRT-1231) names the pin's cell in eco_stopped.txt, for
# a later attempt with the wires off around it. Return the count of markers.
proc detail_route_checked {} {
  set drc_report $::out/reports/eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::route_repair_iterations} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> name]} {
      set file [open $::out/eco_stopped.txt a]
      puts $file $name
      close $file
      puts "eco: no access point on a pin of $name, added to $::out/eco_stopped.txt"
    }
    error $message
  }
  set markers [route_markers $drc_report]
  puts "eco: $markers violations left"
  if {$markers > 0} {
    error "eco: $markers detailed-route violations, see $drc_report"
  }
  if {[check_antennas -report_file $::out/reports/eco_antennas.rpt]} {
    error "eco: antenna violations, see $::out/reports/eco_antennas.rpt"
  }
  global_connect
  check_supplies {VDD VSS}
  return $markers
}
