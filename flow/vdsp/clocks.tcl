# Top clock trees

# Return the mean of the minimum and maximum clock tree path of a partition's view, in seconds.
# The routed partition's view gives its own tree's insertion from the clk pin to its registers.
proc view_insertion {cell corner} {
  set file [open [macro_lib $cell]]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit]} {
    error "view_insertion: no time unit in [macro_lib $cell]"
  }
  set scale [dict get {s 1.0 ns 1e-9 ps 1e-12} $unit]
  set paths [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([-0-9.]+)"} $text]
  if {[llength $paths] != 4} {
    error "view_insertion: [expr {[llength $paths] / 2}] clock tree paths in [macro_lib $cell], expected 2"
  }
  return [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0 * $scale}]
}

# Return the mean clock arrival of a clock's own registers at a corner, in seconds. Clock
# gates and the partitions are no sinks.
proc register_mean {clock corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    error "register_mean: $clock reaches no register"
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend times [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Return the clock arrival at a pin at a corner, in seconds. Arrivals are found only once
# something asks for slack.
proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    error "pin_arrival: [get_full_name $pin] is not clocked by $clock at $corner"
  }
  return [dict get $arrivals $clock $corner]
}

# Return the mean clock arrival of the registers under a clock net, through its buffers and
# gates, at a corner.
proc subtree_mean {net clock corner} {
  set times {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend times [pin_arrival $pin $clock $corner]
      } else {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      }
    }
  }
  if {![llength $times]} {
    error "subtree_mean: no register under [get_full_name $net]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Insert a clock buffer before some loads of a clock net, at a location in microns, and mark
# its output as a clock net. Return the buffer.
proc clock_buffer {net loads cell location name} {
  set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  [sta::sta_to_db_net $output] setSigType CLOCK
  return $buffer
}

# Return the centre of a pin's cell in microns.
proc cell_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put repeaters, evenly spaced and no more than a span apart, on the clock wire from a net's
# driver to one of its loads, along the path that runs from the load across to the driver's x
# and then to its y. Return their count.
proc repeat_clock_wire {pin span cell name} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lassign [cell_centre $driver] from_x from_y
  lassign [cell_centre $pin] x y
  set across [expr {abs($from_x - $x)}]
  set length [expr {$across + abs($from_y - $y)}]
  set count [expr {int(ceil($length / $span)) - 1}]
  set load $pin
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {$k * $length / ($count + 1)}]
    if {$distance <= $across} {
      set point [list [expr {$x + ($from_x > $x ? 1 : -1) * $distance}] $y]
    } else {
      set point [list $from_x [expr {$y + ($from_y > $y ? 1 : -1) * ($distance - $across)}]]
    }
    set buffer [clock_buffer [get_nets -of_objects $load] [list $load] $cell $point ${name}_$k]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $count
}

# Return the clock pins that a net drives, the inputs of its buffers and gates included.
proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Delay a clock pin by stages of a delay buffer at a location until a measure, a command that
# returns how late something arrives against its target, is no more than the tolerance early.
# With a hop, an x and y offset, the stages stand alternately at the location and a hop from
# it, so that each drives a wire of that length. Return the stages from the clock's source on.
proc delay_clock {pin measure tolerance cell location {hop {0.0 0.0}}} {
  set name [string map {/ _ [ _ ] _} [get_full_name $pin]]_delay
  set stages {}
  estimate_parasitics -placement
  while {[{*}$measure] < -$tolerance} {
    if {[llength $stages] == 40} {
      error "delay_clock: [get_full_name $pin] still arrives early after 40 stages"
    }
    set count [expr {[llength $stages] + 1}]
    set point [lmap base $location offset $hop {expr {$base + ($count % 2) * $offset}}]
    lappend stages [clock_buffer [get_nets -of_objects $pin] [list $pin] $cell $point ${name}_$count]
    estimate_parasitics -placement
  }
  return $stages
}

# Return how late a partition's registers arrive against the top's clk registers at SS and FF.
proc partition_offsets {pin} {
  set cell [get_property [get_cells [lindex [split [get_full_name $pin] /] 0]] ref_name]
  set offsets {}
  foreach corner {SS FF} {
    lappend offsets [expr {[pin_arrival $pin clk $corner] + [view_insertion $cell $corner] - [register_mean clk $corner]}]
  }
  return $offsets
}

# Return how late a partition's registers arrive against the top's, the later of the slow
# corner's offset and the fast corner's less the lateness allowed there. Shifts, for SS and FF,
# are added to what the present parasitics give.
set fast_lateness 15e-12
proc partition_offset {pin {shifts {0.0 0.0}}} {
  set offsets [lmap offset [partition_offsets $pin] shift $shifts allowed [list 0.0 $::fast_lateness] {
    expr {$offset + $shift - $allowed}
  }]
  return [tcl::mathfunc::max {*}$offsets]
}

# Return how early the top's clk registers arrive against the latest partition's. Shifts is a
# dictionary of each partition pin's shifts.
proc partition_lead {{shifts {}}} {
  set offsets {}
  foreach pin [get_pins u_*/clk] {
    set name [get_full_name $pin]
    lappend offsets [partition_offset $pin [expr {[dict exists $shifts $name] ? [dict get $shifts $name] : {0.0 0.0}}]]
  }
  return [expr {-[tcl::mathfunc::max {*}$offsets]}]
}

# Return how late the registers under a clock net arrive against all of the clock's registers,
# the mean over the slow and fast corners.
proc subtree_offset {net clock} {
  set sum 0.0
  foreach corner {SS FF} {
    set sum [expr {$sum + [subtree_mean $net $clock $corner] - [register_mean $clock $corner]}]
  }
  return [expr {$sum / 2}]
}

# Return how late the registers under one tap arrive against those under another.
proc tap_offset {tap other clock} {
  return [expr {[subtree_offset $tap $clock] - [subtree_offset $other $clock]}]
}

# Write each clock's arrival at its own registers per corner, and each partition's clk pin and
# pass-through stage against that mean, and return the figures.
proc tree_figures {report} {
  set file [open $report w]
  set figures {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner $::stage_corners {
    dict for {clock pins} $latencies {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]
      puts $file [format "%-9s %-3s %4d registers, mean %6.1f ps, spread %5.1f ps" $clock $corner \
        [llength $times] [expr {$mean * 1e12}] $skew]
      dict set figures ${clock}_insertion_${corner}_ps [format %.1f [expr {$mean * 1e12}]]
      dict set figures ${clock}_skew_${corner}_ps [format %.1f $skew]
    }
    set mean [register_mean clk $corner]
    set worst 0.0
    foreach pin [get_pins u_*/clk] {
      set cell [get_property [get_cells [lindex [split [get_full_name $pin] /] 0]] ref_name]
      set offset [expr {([pin_arrival $pin clk $corner] + [view_insertion $cell $corner] - $mean) * 1e12}]
      puts $file [format "%-16s %-3s registers %6.1f ps from the top's mean" [get_full_name $pin] $corner $offset]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set figures partition_offset_${corner}_ps [format %.1f $worst]
  }
  close $file
  return $figures
}
