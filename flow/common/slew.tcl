# Slew misses on the routed wires

# Sign-off judges slew on the extracted wires against the kit's 320 ps limit, while the flow's
# repairs judge it on estimated wires. A net that the router drew as a long resistive tree is
# then over the limit only once extracted, and no stage before this one buffers it: on the
# slice's ninth pass a scan_en branch of 89 loads in a 40 by 20 um patch of the register file
# was routed as a 7.6 kohm tree, with 59 pins over the limit in the flow's figure.
#
# Each net with a pin within the margin of the limit is first given the SLVT flavour of its
# driver, which moves no pin and needs no wire. A net still within the margin is split: its
# loads are grouped by place, and each group gets a buffer at its centre. The new buffers are
# legalised with every other cell locked, the changed nets and their neighbours' nets are routed
# again, and the stage fails if any pin is still over the limit on the new extraction.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/tree.tcl
source flow/common/extract.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/common/flavours.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set retry [info exists ::env(SLEW_RETRY)]
open_stage [expr {$retry ? "5_4_slew_unrouted" : "5_4_clear"}]
if {!$retry} {
  foreach corner $stage_corners {
    read_spef -corner $corner $out/5_4_clear.spef
  }
}
set ::clock_tree_built 1
read_constraints

# The kit's Liberty limit, and the margin below it that the stage aims for: sign-off's own
# extraction read control's run 17 up to 1 ps apart from the flow's.
set slew_limit 320.0
set slew_margin 20.0
set split_cell BUFx4f_ASAP7_75t_L
set group_loads 16

# Return the cell pins over a slew limit at any stage corner, each once, from the checker's
# report. Every line that the report marks as a miss must be read. The design-wide limit that
# gives the margin also reaches the ports, which the kit's limits leave out, as sign-off does:
# the slice's constant output st_data[100], one pin of a tie net across the memories, reads
# 450 ps. Ports are left out here.
proc slew_miss_pins {} {
  set pins {}
  foreach corner $::stage_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    set marked [regexp -all -line {\(VIOLATED\)\s*$} $text]
    set read 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $text] {
      incr read
      if {[get_pins -quiet $pin] ne "" && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
    if {$read != $marked} {
      error "slew: $marked misses marked at $corner, $read read"
    }
  }
  return $pins
}

# Return the signal nets of a list of pins, each once.
proc pin_nets {pins} {
  set nets {}
  set block [ord::get_db_block]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set db_net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "slew: no pin or port $name"
      }
      set db_net [$bterm getNet]
    }
    if {$db_net eq "NULL"} {
      error "slew: no net on $name"
    }
    if {[$db_net getSigType] eq "CLOCK"} {
      error "slew: $name is on the clock net [$db_net getName], which the tree stages must mend"
    }
    dict set nets [$db_net getName] $db_net
  }
  return [dict values $nets]
}

# Take the wires off every net of the standard cells within half a micron of a cell, in its own
# row and the rows above and below, and return their number. A memory beside the cell keeps its
# nets: on the slice, taking them off rerouted a tie net of 64 memory pins and an output port,
# and the port then broke the slew limit.
proc unroute_cells_around {inst} {
  set gap [ord::microns_to_dbu 0.5]
  set box [$inst getBBox]
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {![[$other getMaster] isCore] || [$other_box xMax] < [$box xMin] - $gap
        || [$other_box xMin] > [$box xMax] + $gap || [$other_box yMax] < [$box yMin] - $gap
        || [$other_box yMin] > [$box yMax] + $gap} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Return the instance that drives a database net, or "" for a net that a port drives.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the centre of an instance terminal's cell in microns.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Group a net's load terminals by place into groups of at most group_loads: k-means on the
# cells' centres, started from the loads in order of x. Return a list of groups, each a list of
# terminals, none empty.
proc load_groups {loads size} {
  set count [expr {int(ceil([llength $loads] / double($size)))}]
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[iterm_centre $iterm]]
  }
  set points [lsort -real -index 1 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set point [lindex $points [expr {int(($group + 0.5) * [llength $points] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance inf
      foreach centre $centres index [lsearch -all $centres *] {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set count [llength $centres]
  }
  set result {}
  foreach group $groups {
    if {[llength $group]} {
      lappend result [lmap point $group {lindex $point 0}]
    }
  }
  return $result
}

# Enter the global router's incremental mode, and keep the cells and pins to compare with. A
# swap outside that mode crashes in the router's net callback.
proc start_round {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set ::cells_before [placed_cells]
  set ::pins_before [net_pins]
}

# Give each net's driver its SLVT flavour, then split the nets that are still near the limit,
# or every net with split_all. Tie nets carry no transition and stay as they are.
proc mend_nets {pins split_all} {
  foreach net [pin_nets $pins] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    set master [slvt_master [[$driver getMaster] getName]]
    if {$master ne ""} {
      $driver swapMaster $master
      incr ::swapped
    }
  }
  if {!$split_all} {
    set pins [slew_miss_pins]
    puts "slew: $::swapped drivers swapped to SLVT, [llength $pins] pins still within the margin"
  }

  # a buffer for each group of loads
  foreach net [pin_nets $pins] {
    set driver [net_driver $net]
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach group [load_groups $loads $::group_loads] {
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      # A lone group sits halfway between the driver and its loads, as a repeater.
      if {[llength $group] == [llength $loads] && $driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            set drive [iterm_centre $iterm]
          }
        }
        set centre [list [expr {([lindex $centre 0] + [lindex $drive 0]) / 2.0}] [expr {([lindex $centre 1] + [lindex $drive 1]) / 2.0}]]
      }
      set load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -net [get_nets [$net getName]] -load_pins $load_pins -buffer_cell $::split_cell \
        -location $centre -buffer_name slew_buffer_$::added -net_name slew_net_$::added
      incr ::added
      incr ::round_added
    }
    incr ::split
    puts "slew: [$net getName] split, [llength $loads] loads"
  }
}

# Legalize the new buffers alone and take the wires off the changed nets, their row neighbours'
# nets and the nets of the standard cells around every cell on a changed net, which the slice's
# first try needed: it stopped on a moved scan enable pin without an access point (DRT-1231).
# Then route globally, and keep the database before the detailed route for a retry.
proc prepare_route {} {
  set block [ord::get_db_block]
  set locked [lock_unchanged $::cells_before]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}
  set neighbours [unroute_neighbours $::cells_before]
  set rerouted [unroute_touched $::pins_before]
  puts "slew: $::round_added buffers on $::split nets, wires taken off $rerouted changed nets and $neighbours neighbours' nets"
  set around 0
  set changed_cells {}
  dict for {name terms} [net_pins] {
    if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq $terms} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      dict set changed_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  dict for {name inst} $changed_cells {
    incr around [unroute_cells_around $inst]
  }
  puts "slew: wires taken off $around nets around [dict size $changed_cells] cells on changed nets"
  set overflow [route_overflow -end_incremental -congestion_report_file $::out/reports/5_4_slew_congestion.rpt]
  if {$overflow > 0} {
    error "slew: $overflow overflow, see $::out/reports/5_4_slew_congestion.rpt"
  }
  write_db $::out/5_4_slew_unrouted.odb
}

# Keep the counts for a retry session.
proc write_counts {} {
  set file [open $::out/5_4_slew_counts.tcl w]
  puts $file [list array set slew_counts [list misses $::misses_at_limit swapped $::swapped \
    added $::added round $::round]]
  close $file
}

# The first round takes every net within the margin.
if {!$retry} {
  set misses_at_limit [llength [slew_miss_pins]]
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  set near [slew_miss_pins]
  puts "slew: $misses_at_limit pins over $slew_limit ps, [llength $near] within $slew_margin ps of it"
  set swapped 0
  set added 0
  set split 0
  set round_added 0
  set round 1
  start_round
  mend_nets $near 0
  set routing [expr {$added > 0}]
  if {$routing} {
    prepare_route
  } else {
    puts "slew: no net split, no wire changed"
    save_stage 5_4_slew
    file copy -force $out/5_4_clear.spef $out/5_4_slew.spef
  }
  write_counts
} else {
  # take the wires off around each cell where an earlier try stopped
  set block [ord::get_db_block]
  set file [open $out/5_4_slew_stopped.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slew: no cell $name in 5_4_slew_unrouted.odb"
    }
    puts "slew: wires taken off [unroute_cells_around $inst] nets around $name"
  }
  close $file
  source $out/5_4_slew_counts.tcl
  set misses_at_limit $slew_counts(misses)
  set swapped $slew_counts(swapped)
  set added $slew_counts(added)
  set round $slew_counts(round)
  set routing 1
}

# Route the changed nets in detail. Where the router stops on a pin without an access point
# (DRT-1231), the pin's cell goes into 5_4_slew_stopped.txt before the stage fails, and make
# starts a new session from 5_4_slew_unrouted.odb, since the router keeps its stale pin access
# within a session. A net that the new routes push over the limit gets a second round, which
# splits it: on control, rerouting the neighbours took an AND2x2 net of 23 loads to 320.2 ps.
set markers 0
while {1} {
  if {$routing} {
    set drc_report $out/reports/5_4_slew_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
      -droute_end_iter $route_repair_iterations} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      if {[regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> name]} {
        set file [open $out/5_4_slew_stopped.txt a]
        puts $file $name
        close $file
        puts "slew: no access point on a pin of $name, added to $out/5_4_slew_stopped.txt"
      }
      error $message
    }
    set markers [route_markers $drc_report]
    if {$markers > 0} {
      error "slew: $markers violations left, see $drc_report"
    }
    if {[check_antennas -report_file $out/reports/5_4_slew_antennas.rpt]} {
      error "slew: antenna violations, see $out/reports/5_4_slew_antennas.rpt"
    }
    save_stage 5_4_slew
    extract_routed $out/5_4_slew.spef
  }

  # judge at the limit itself
  set_max_transition $slew_limit [current_design]
  set left [slew_miss_pins]
  if {[llength $left] == 0} {
    break
  }
  if {$round >= 2} {
    error "slew: [llength $left] pins still over $slew_limit ps after $round rounds: [lrange $left 0 9]"
  }
  puts "slew: [llength $left] pins over $slew_limit ps after round $round: [lrange $left 0 9]"
  incr round
  set split 0
  set round_added 0
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  start_round
  mend_nets $left 1
  prepare_route
  write_counts
  set routing 1
}
puts "slew: no pin over $slew_limit ps at SS or FF"

set figures [dict merge [timing_figures 5_4_slew] [block_figures] [clock_figures clk]]
dict set figures slew_misses_before $misses_at_limit
dict set figures slew_swaps $swapped
dict set figures slew_buffers $added
dict set figures slew_rounds $round
dict set figures drc_markers $markers
write_figures 5_4_slew $figures
