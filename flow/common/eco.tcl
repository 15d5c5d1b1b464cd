# Last setup fixes on the routed wires: threshold swaps only

# The kit draws a cell's LVT, RVT and SLVT masters alike but for the implant, so a swap moves no
# pin and needs no new wire: the routed database and its extraction stand as they are, and no
# router runs. The stage fails if any cell changes more than its threshold flavour.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/tree.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
open_stage 5_4_repair

# The constraints place the port budgets at the register whose clock arrival lies nearest the
# mean, measured when they are read, so the extraction comes first. Read before it, as the stages
# up to the repair do, the choice rests on unwired clock nets: on control run 15 the flow's
# register sat 9.2 ps later than sign-off's, and on the slice's seventh pass an input that the
# flow met read -6.4 ps in sign-off.
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_4_repair.spef
}
set ::clock_tree_built 1
read_constraints

# The swaps aim 15 ps beyond zero, for the rest of the difference between the flow's and
# sign-off's timing: sign-off also weighs the TT corner in that choice.
set eco_setup_margin 15

# Return the number of signal nets with detailed wires.
proc wired_nets {} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}

# Return the SLVT master of a cell's LVT or RVT master, or "" where there is none.
proc slvt_master {master_name} {
  if {![regsub {_(L|R)$} $master_name {_SL} name]} {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

set cells_before [placed_cells]
set wired_before [wired_nets]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}
set hold_before [sta::worst_slack -min -corner FF]

# The resizer's own threshold move also takes larger sizes, and its timing updates route the
# changed nets again and take their detailed wires off (70 nets left open on control run 15's
# first try), so the stage makes its own swaps: while the worst setup path at SS lies within the
# margin, every cell on its data path that has an SLVT flavour takes it. A swap outside the
# global router's incremental mode crashes in the router's net callback, so the swaps run
# inside it, and the mode is never ended, since its end would route the nets again.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set block [ord::get_db_block]
set swapped 0
set passes 0
set stuck {}
while {1} {
  # the worst path whose endpoint still has cells to swap
  set path ""
  foreach candidate [find_timing_paths -path_delay max -corner SS -endpoint_path_count 1 \
      -group_path_count [expr {[llength $stuck] + 1}]] {
    if {[lsearch -exact $stuck [get_full_name [get_property $candidate endpoint]]] < 0} {
      set path $candidate
      break
    }
  }
  if {$path eq "" || [get_property $path slack] >= $eco_setup_margin} {
    break
  }
  set moved 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [slvt_master [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr moved
    }
  }
  incr passes
  incr swapped $moved
  if {$moved == 0} {
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend stuck $endpoint
    puts "eco: [format %.1f [get_property $path slack]] ps at $endpoint, no cell left to swap"
  }
}
# A faster cell can break hold. Sign-off read control run 15's hold 3 ps below the flow's
# figure, so no path at FF may end below 3 ps, or below its figure before the swaps if that was
# lower: the swapped cells on such a path take their own master again.
set hold_floor [expr {min(3.0, $hold_before)}]
set hold_stuck {}
set restored 0
while {1} {
  set path ""
  foreach candidate [find_timing_paths -path_delay min -corner FF -endpoint_path_count 1 \
      -group_path_count [expr {[llength $hold_stuck] + 1}]] {
    if {[lsearch -exact $hold_stuck [get_full_name [get_property $candidate endpoint]]] < 0} {
      set path $candidate
      break
    }
  }
  if {$path eq "" || [get_property $path slack] >= $hold_floor} {
    break
  }
  set moved 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set before [dict get $masters_before [$inst getName]]
    if {[$inst getMaster] ne $before} {
      $inst swapMaster $before
      incr moved
    }
  }
  incr restored $moved
  incr swapped -$moved
  if {$moved == 0} {
    lappend hold_stuck [get_full_name [get_property $path endpoint]]
  }
}
puts "eco: $restored swaps taken back for hold, worst hold [format %.1f [sta::worst_slack -min -corner FF]] ps"
puts "eco: $passes paths, worst setup [format %.1f [sta::worst_slack -max -corner SS]] ps"

# every cell keeps its footprint, place and orientation, and every net its wires
if {[placed_cells] ne $cells_before} {
  error "eco: a cell changed more than its threshold flavour"
}
set wired_after [wired_nets]
if {$wired_after != $wired_before} {
  error "eco: $wired_before nets had wires before the swaps, $wired_after after"
}
puts "eco: $swapped cells swapped to another threshold flavour"
save_stage 5_5_eco
file copy -force $out/5_4_repair.spef $out/5_5_eco.spef

set figures [dict merge [timing_figures 5_5_eco] [block_figures] [clock_figures clk]]
dict set figures vt_swaps $swapped
write_figures 5_5_eco $figures
