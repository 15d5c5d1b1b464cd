# ECO A on the lane slice's routed database

source eco/common.tcl

# Return the net on a register's D pin, or stop. The database escapes the brackets of the
# register names that synthesis gave.
proc register_input {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/D is not connected"
  }
  return $net
}

# Add a copy of the gate that drives a net, on the same inputs, whose output is the net's value,
# or its complement for an inverted net, and return the copy's output net. The copy takes the
# SLVT flavour in the strongest drive of two that the kit has for its function.
proc clone_driver {net inverted name} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: no gate drives [$net getName]"
  }
  set function [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] {}]
  set complements {AO21 AOI21 AOI21 AO21 OA21 OAI21 OAI21 OA21 AO22 AOI22 AOI22 AO22 OA22 OAI22 OAI22 OA22
    AND2 NAND2 NAND2 AND2 OR2 NOR2 NOR2 OR2 AND3 NAND3 NAND3 AND3 OR3 NOR3 NOR3 OR3 BUF INV INV BUF}
  if {$inverted} {
    if {![dict exists $complements $function]} {
      error "eco: no complement of $function, the driver of [$net getName]"
    }
    set function [dict get $complements $function]
  }
  set master_name ""
  foreach drive {x2 x1} {
    if {[[ord::get_db] findMaster ${function}${drive}_ASAP7_75t_SL] ne "NULL"} {
      set master_name ${function}${drive}_ASAP7_75t_SL
      break
    }
  }
  if {$master_name eq ""} {
    error "eco: no SLVT $function in the kit"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  puts "eco: [$driver getName] ([[$driver getMaster] getName]) copied as $master_name"
  return [add_gate $name $master_name $inputs Y]
}

# Move every register D pin on a net to another net.
proc move_inputs {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  if {$moved == 0} {
    error "eco: no register input on [$from getName]"
  }
  return $moved
}

# Take the wires off every net of the cells that abut a new cell in its row, as the flow's repair
# does, but leave clock nets and nets of more than limit pins routed. With every neighbour net
# taken off, a scan enable branch was routed afresh and the router found no access point on one
# of its register file pins far from any new gate (DRT-1231).
proc unroute_small_neighbours {before limit} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu 0.5]
  set after [placed_cells]
  set rows {}
  dict for {name cell} $after {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$block findInst $name]]
  }
  set nets {}
  dict for {name cell} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
      continue
    }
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
  set kept 0
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $limit} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: wires taken off $unrouted nets beside the new gates, $kept clock or wide nets kept"
  return $unrouted
}

# A later attempt starts a new session from the database before the detailed route, with the
# wires off around every cell where an earlier attempt stopped. The router computes its pin
# access afresh in each session, so an old wire can end where no access point now stands
# (DRT-1231), and taking the wires off around the pin's cell removes the old ends.
if {[info exists ::env(ECO_RETRY)]} {
  read_db $out/eco_unrouted.odb
  set_dont_use [get_lib_cells $dont_use_cells]
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints
  source $out/eco_unrouted.tcl
  set file [open $out/eco_stopped.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in eco_unrouted.odb"
    }
    puts "eco: attempt $::env(ECO_RETRY), wires taken off [unroute_around $inst] nets around $name"
  }
  close $file
} else {
  set before [open_start]
  set block [ord::get_db_block]

  # check the match against this database
  foreach {key entry} [array get eco_register] {
    lassign $entry instance pin net inverted
    set register [$block findInst $instance]
    if {$register eq "NULL" || [[[$register findITerm $pin] getNet] getName] ne $net} {
      error "eco: register $key ($instance/$pin on $net) does not match the database"
    }
  }
  set lanes [lsort -integer [lmap key [array names eco_net *,forward] {lindex [split $key ,] 0}]]
  if {[llength $lanes] == 0} {
    error "eco: the match names no lane"
  }

  # Let the global router follow the changes, as the flow's repair does.
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set pins_before [net_pins]
  set cells_before [placed_cells]
  set eco_gates {}

  foreach lane $lanes {
    set prefix eco_a_${lane}

    # Take the flags low-active from the scan flops' QN outputs, and add an inverter where a
    # register gives its true value.
    foreach flag {product_inf c_inf product_nan c_nan product_big p_sign} {
      lassign $eco_register($lane,$flag) instance pin name inverted
      set net [eco_net $name]
      if {!$inverted} {
        set net [add_gate ${prefix}_${flag}_n INVx1_ASAP7_75t_L [list A $net] Y]
      }
      set low($flag) $net
    }
    set forward [eco_net $eco_net($lane,forward)]
    set infinite [eco_net $eco_net($lane,inf)]
    set infinite_inverted $eco_inverted($lane,inf)
    puts "eco: lane $lane forward on [$forward getName], infinity on [$infinite getName][expr {$infinite_inverted ? " (inverted)" : ""}]"

    # nets at the register inputs
    set stage g_lane\[$lane\].u_fma.u_accumulate
    set product_sign [register_input "$stage.p_sign\$_DFFE_PP_"]
    set c_inf_next [register_input "$stage.c_inf\$_DFFE_PP_"]
    for {set bit 0} {$bit < 11} {incr bit} {
      set result($bit) [register_input "fma_result\[[expr {16 * $lane + $bit}]\]\$_DFFE_PP_"]
      for {set n 0} {$n < 4} {incr n} {
        if {[register_input "$stage.accumulator\[$n\]\[$bit\]\$_DFFE_PP_"] ne $result($bit)} {
          error "eco: lane $lane accumulator $n bit $bit is not on the result's net [$result($bit) getName]"
        }
      }
    }
    for {set bit 0} {$bit < 40} {incr bit} {
      set magnitude($bit) [register_input "$stage.c_magnitude\[$bit\]\$_DFFE_PP_"]
    }

    # Decode the saturation. Operands are finite when no flag of infinity or NaN is set, and the
    # forward takes 65504 when it carries a saturated sum. That sum has the product's sign, so
    # the next operation subtracts when product_sign differs from p_sign, whose flop gives it
    # inverted. The low magnitude bits need replacing only for a product too big for the adder,
    # which is known from the start of the cycle.
    set finite [add_gate ${prefix}_finite AND4x1_ASAP7_75t_L \
      [list A $low(product_inf) B $low(c_inf) C $low(product_nan) D $low(c_nan)] Y]
    set forward_finite_n [add_gate ${prefix}_forward_finite_n NAND2x1_ASAP7_75t_L [list A $forward B $finite] Y]
    set add_next [add_gate ${prefix}_add_next XOR2x1_ASAP7_75t_L [list A $product_sign B $low(p_sign)] Y]
    set big_n [add_gate ${prefix}_big_forward_n OR2x6_ASAP7_75t_L [list A $forward_finite_n B $low(product_big)] Y]
    set big_set [add_gate ${prefix}_big_set NOR3x2_ASAP7_75t_L \
      [list A $forward_finite_n B $low(product_big) C $add_next] Y]

    # The infinity flag arrives with the packed result, so the new gates take it from a copy of
    # its driver of their own, which leaves the flag's frozen loads as they were and gives the
    # flag itself, however synthesis inverted it. It enters each gate last.
    set infinite [clone_driver $infinite $infinite_inverted ${prefix}_infinite]
    set saturate_n [add_gate ${prefix}_saturate_n NAND2x1_ASAP7_75t_SL [list A $finite B $infinite] Y]
    set forward_n [add_gate ${prefix}_forward_saturate_n NAND3x2_ASAP7_75t_SL [list A $forward B $finite C $infinite] Y]
    set high_set [add_gate ${prefix}_high_set AND4x2_ASAP7_75t_SL \
      [list A $forward B $finite C $add_next D $infinite] Y]

    # result and accumulators: 65504 keeps the sign, clears bit 10 and sets bits 0 to 9
    for {set bit 0} {$bit < 10} {incr bit} {
      set net [add_gate ${prefix}_result_$bit AO21x2_ASAP7_75t_SL \
        [list A1 $finite A2 $infinite B $result($bit)] Y]
      move_inputs $result($bit) $net
    }
    set net [add_gate ${prefix}_result_10 AND2x4_ASAP7_75t_SL [list A $result(10) B $saturate_n] Y]
    move_inputs $result(10) $net

    # forwarded addend
    set net [add_gate ${prefix}_c_inf AND2x2_ASAP7_75t_SL [list A $c_inf_next B $forward_n] Y]
    move_inputs $c_inf_next $net
    for {set bit 0} {$bit < 40} {incr bit} {
      if {$bit >= 29} {
        set net [add_gate ${prefix}_c_magnitude_$bit AO21x1_ASAP7_75t_SL \
          [list A1 $magnitude($bit) A2 $forward_n B $high_set] Y]
      } else {
        set net [add_gate ${prefix}_c_magnitude_$bit AO21x1_ASAP7_75t_L \
          [list A1 $magnitude($bit) A2 $big_n B $big_set] Y]
      }
      move_inputs $magnitude($bit) $net
    }
  }
  puts "eco: [llength $eco_gates] gates added in [llength $lanes] lanes"

  # Place the register input gates first, at the centre of what they connect, so that the decode
  # gates then settle among their loads. Clear the fill around each point, so that legalization
  # finds free sites there and nowhere else.
  set fill_half_width [ord::microns_to_dbu 3.0]
  set fill_half_height [ord::microns_to_dbu 0.6]
  set fill_rows {}
  foreach other [$block getInsts] {
    if {[string match FILLER* [[$other getMaster] getName]]} {
      dict lappend fill_rows [[$other getBBox] yMin] $other
    }
  }
  set cleared 0
  set inputs_first {}
  set decode_after {}
  foreach inst $eco_gates {
    if {[regexp {_(result|c_inf|c_magnitude)_\d*_?gate$} [$inst getName]]} {
      lappend inputs_first $inst
    } else {
      lappend decode_after $inst
    }
  }
  foreach inst [concat $inputs_first $decode_after] {
    lassign [anchor $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict for {row others} $fill_rows {
      if {[llength $others] == 0 || $row >= $y + $fill_half_height
          || [[[lindex $others 0] getBBox] yMax] <= $y - $fill_half_height} {
        continue
      }
      set kept {}
      foreach other $others {
        set box [$other getBBox]
        if {[$box xMax] > $x - $fill_half_width && [$box xMin] < $x + $fill_half_width
            && [$box yMax] > $y - $fill_half_height && [$box yMin] < $y + $fill_half_height} {
          odb::dbInst_destroy $other
          incr cleared
        } else {
          lappend kept $other
        }
      }
      dict set fill_rows $row $kept
    }
  }
  puts "eco: $cleared filler cells taken out around [llength $eco_gates] new gates"

  # legalize the new gates alone, fill the rest of the cleared space, and count the change
  legalize_new_cells $cells_before eco_a_filler_
  set cells_after [placed_cells]
  lassign [count_changes $cells_before $cells_after] added moved

  # Time the placed change before routing it. Nets whose pins changed lose their extracted wires
  # and count only their pins, so these figures are a little optimistic on the new nets.
  set placed [timing_figures eco_placed]
  puts [format "eco: placed, setup %s ps at SS and hold %s ps at FF" [dict get $placed wns_ps] [dict get $placed hold_ps]]

  # Take the wires off the nets whose pins changed and off the nets of the cells that abut the new
  # gates, and route them again. The new fill is taken as it was, so that it counts as no change.
  foreach inst [$block getInsts] {
    if {[string match eco_a_filler_* [$inst getName]]} {
      dict set cells_before [$inst getName] [dict get $cells_after [$inst getName]]
    }
  }
  set neighbours [unroute_small_neighbours $cells_before 8]
  set touched [unroute_touched $pins_before]
  puts "eco: $touched nets with changed pins to route again, and $neighbours nets beside the new gates"
  set overflow [route_overflow -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt]
  if {$overflow > 0} {
    error "eco: $overflow overflow, see $out/reports/eco_congestion.rpt"
  }

  # keep the routing start for a later attempt
  write_db $out/eco_unrouted.odb
  set file [open $out/eco_unrouted.tcl w]
  foreach name {before placed added moved touched neighbours} {
    puts $file [list set $name [set $name]]
  }
  close $file
}

set markers [detail_route_checked]

# Write the routed database for the threshold swaps (eco/a/swap.tcl), which write the final
# database, its DEF and netlist. The swaps move no wire, so this extraction stands for them.
check_output_nets
write_db $out/eco_routed.odb
extract_routed $out/6_final.spef

# report setup at SS and hold at FF on the extracted wires, overall and through the new gates
set routed [timing_figures eco_routed]
set new_pins [get_pins -of_objects [get_cells eco_a_*_gate] -filter "direction == output"]
set gates_setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -through $new_pins] 0] slack]
set gates_hold [get_property [lindex [find_timing_paths -path_delay min -corner FF -through $new_pins] 0] slack]
puts [format "%-18s %10s %10s %10s" figure start placed routed]
foreach key {wns_ps wns_internal_ps tns_ps hold_ps} {
  puts [format "%-18s %10s %10s %10s" $key [dict get $before $key] [dict get $placed $key] [dict get $routed $key]]
}
puts [format "through the new gates: setup at SS %.1f ps, hold at FF %.1f ps" $gates_setup $gates_hold]

set figures [dict merge $routed [dict create cells_added $added cells_moved $moved nets_new_pins $touched \
  nets_beside_gates $neighbours drc_markers $markers routed_gates_setup_ps [format %.1f $gates_setup] \
  routed_gates_hold_ps [format %.1f $gates_hold]]]
write_figures eco_routed $figures
