# Top buffer trees

# Return the x of each climbing channel, between slices 0 and 1 and between slices 2 and 3,
# and the heights of a channel's foot, middle and head. Over a partition the top has only M7,
# where no repeater can stand and the global router takes no route, so every net between the
# strip and the north channel climbs one of these two channels.
proc climbing_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slice_height [expr {double([[[$block findInst u_slice0] getMaster] getHeight]) / $dbu}]
  set strip_top [expr {$::top_strip_y + $::top_strip}]
  set heights [list [expr {$strip_top - 1.0}] [expr {$strip_top + $slice_height / 2}] \
    [expr {$strip_top + $slice_height + $::top_north_channel / 2}]]
  set channels {}
  foreach k {1 3} {
    lappend channels [expr {[lindex $::top_slice_x $k] - [lindex $::top_channels [expr {$k - 1}]] / 2}]
  }
  return [list $channels $heights]
}

# Return the nearer climbing channel's index for a pin.
proc nearer_channel {pin channels} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {abs($x - [lindex $channels 0]) <= abs($x - [lindex $channels 1]) ? 0 : 1}]
}

# Insert a chain of buffers at x and a list of heights before some loads of a net, the first
# nearest to the loads. Return the buffers and the chain's input pins.
proc channel_chain {net loads x heights name} {
  set chain {}
  foreach y $heights level {0 1 2} {
    set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${name}_$level -net_name ${name}_$level]
    lappend chain $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return [list $chain $loads]
}

# Give the partitions' pins of one net (rst_n, por_n, scan_en or test_mode) a branch of their
# own. The pins stand on the slices' north edges and on control's south edge, so they all face
# the north channel. Each group of pins nearer one climbing channel gets a chain up it, and one
# root buffer at the net's driver feeds the chains. Repair keeps the buffers, which it would
# otherwise remove and string again over the partitions.
proc partition_branch {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [get_pins -quiet u_*/$pin]
  if {![llength $loads]} {
    error "partition_branch: no partition has a pin $pin"
  }
  set net [get_nets -of_objects [lindex $loads 0]]
  set driver ""
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set box [[lindex [[lindex [[sta::sta_to_db_net $net] getBTerms] 0] getBPins] 0] getBBox]
  } else {
    set box [$driver getBBox]
  }
  set root_x [expr {double([$box xMin]) / $dbu}]
  set root_y [expr {double([$box yMin]) / $dbu}]
  lassign [climbing_channels] channels heights
  set groups {}
  foreach load $loads {
    dict lappend groups [nearer_channel $load $channels] $load
  }

  # Each chain's foot is fed by a repeater halfway along the strip from the root: the root
  # stands at the centre, 160 um from either climbing channel, and on the second build the
  # unrepeated wire to the far foot took 112 ps with a slew of 336 ps at SS, which the reset
  # into the outer slices missed setup by.
  set feet {}
  set buffers {}
  dict for {side group} $groups {
    set x [lindex $channels $side]
    lassign [channel_chain $net $group $x [lreverse $heights] partition_${pin}_$side] chain inputs
    lappend buffers {*}$chain
    set repeater [insert_buffer -net $net -load_pins $inputs -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {($root_x + $x) / 2}] [lindex $heights 0]] \
      -buffer_name partition_${pin}_${side}_strip -net_name partition_${pin}_${side}_strip]
    lappend buffers $repeater
    lappend feet {*}[get_pins -of_objects $repeater -filter "direction == input"]
  }
  set root [insert_buffer -net $net -load_pins $feet -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list $root_x $root_y] -buffer_name partition_$pin -net_name partition_$pin]
  lappend buffers $root

  # Put the top's own loads of the net behind a buffer of their own, so that repair never has
  # to buffer a net with the root on it, which it may not touch (RSZ-3006 on the core reset on
  # the fifth build). The scan enable's top loads get their branches in legalize.tcl.
  set root_input [get_full_name [get_pins -of_objects $root -filter "direction == input"]]
  set others {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $load] ne $root_input} {
      lappend others $load
    }
  }
  if {$pin ne "scan_en" && [llength $others]} {
    insert_buffer -net $net -load_pins $others -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list $root_x $root_y] -buffer_name top_$pin -net_name top_$pin
  }

  # Connect the supplies first: global_connect passes over cells that are dont_touch. The
  # chains' nets are kept too, since repair cannot buffer a net whose loads it may not touch
  # (RSZ-3006).
  global_connect
  set_dont_touch $buffers
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]
  puts "partition_branch: $pin to [llength $loads] partition pins over [dict size $groups] channels"
}

# Give each partition scan pin a chain up the nearer climbing channel to its port on the south
# edge: from the head down for an input, from the foot up for an output.
proc scan_branches {} {
  lassign [climbing_channels] channels heights
  set buffers {}
  set count 0
  foreach pin [get_pins -quiet {u_*/scan_in* u_*/scan_out*}] {
    set net [get_nets -of_objects $pin]
    set x [lindex $channels [nearer_channel $pin $channels]]
    set name partition_[string map {/ _ [ _ ] {}} [get_full_name $pin]]
    if {[get_property $pin direction] eq "input"} {
      lassign [channel_chain $net [list $pin] $x [lreverse $heights] $name] chain inputs
    } else {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [channel_chain $net $loads $x $heights $name] chain inputs
    }
    lappend buffers {*}$chain
    incr count
  }
  global_connect
  set_dont_touch $buffers
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]
  puts "scan_branches: $count partition scan pins up the channels"
}

# Split a net of wide fanout into groups of neighbouring loads, each behind a buffer at its
# centre. Repair then buffers the few long wires from the driver to the groups, instead of
# stringing one chain of buffers past all the loads.
set fanout_groups 0
proc split_fanout {net group_size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  for {set k 0} {$k < $groups} {incr k} {
    set members [lrange $loads [expr {$k * [llength $loads] / $groups}] \
      [expr {($k + 1) * [llength $loads] / $groups - 1}]]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set name fanout_[incr ::fanout_groups]
    insert_buffer -net $net -load_pins [lmap member $members {lindex $member 2}] \
      -buffer_cell BUFx4f_ASAP7_75t_L -location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] \
      -buffer_name $name -net_name $name
  }
  return $groups
}

# Lay each pass-through input's cone out along its lane at the west edge, in signal order: the
# port buffer at the pin, then hold delay cells, then the gates up to the stage-1 register,
# all at the pin's height. The inputs' hold check counts from the mean clock arrival with no
# outside delay, and stage 1 sits at the far end of the pass-through clock's trunk, where the
# tree's on-chip variation alone asks about 70 ps at FF of the input path. The delay cells
# give that path its delay here, in room planned for them, rather than leaving it to hold
# repair, whose buffers land beside the registers' region wherever there is room. Return the
# number of delay cells.
proc pass_input_cones {lane delays cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set slots [expr {$delays + 3}]
  set count 0
  foreach port [get_ports pt_in_data*] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set xs {}
    for {set k 0} {$k < $slots} {incr k} {
      lappend xs [expr {0.6 + $k * ($lane - 1.2) / ($slots - 1)}]
    }

    # the port buffer that buffer_ports put at the port
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      error "pass_input_cones: $name drives [llength $iterms] pins, expected its port buffer"
    }
    set buffer [[lindex $iterms 0] getInst]
    $buffer setLocation [expr {round([lindex $xs 0] * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    # delay cells after it, the last nearest the gates
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set tag [string map {[ _ ] {}} $name]
    for {set k $delays} {$k >= 1} {incr k -1} {
      set delay [insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
        -location [list [lindex $xs $k] $y] -buffer_name ${tag}_delay$k -net_name ${tag}_delay$k]
      if {$k == $delays} {
        set last $delay
      }
      set loads [get_pins -of_objects $delay -filter "direction == input"]
      incr count
    }

    # the gates from the last delay cell to the register, each with one load
    set net [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]]
    set slot [expr {$delays + 1}]
    while {1} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        error "pass_input_cones: [get_full_name $net] drives [llength $loads] pins on the way from $name"
      }
      set gate [get_cells -of_objects [lindex $loads 0]]
      set register 0
      foreach gate_pin [get_pins -of_objects $gate -filter "direction == input"] {
        set register [expr {$register || [get_property $gate_pin is_register_clock]}]
      }
      if {$register} {
        if {![string match pt_stage1_data* [get_full_name $gate]]} {
          error "pass_input_cones: $name reaches [get_full_name $gate], not a stage-1 register"
        }
        break
      }
      if {$slot >= $slots} {
        error "pass_input_cones: more gates than slots from $name, at [get_full_name $gate] ([get_property $gate ref_name])"
      }
      set inst [sta::sta_to_db_inst $gate]
      $inst setLocation [expr {round([lindex $xs $slot] * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr slot
      set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    }
  }
  return $count
}
