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
source flow/common/flavours.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
open_stage 5_4_slew

# The constraints place the port budgets at the register whose clock arrival lies nearest the
# mean, measured when they are read, so the extraction comes first. Read before it, as the stages
# up to the repair do, the choice rests on unwired clock nets: on control run 15 the flow's
# register sat 9.2 ps later than sign-off's, and on the slice's seventh pass an input that the
# flow met read -6.4 ps in sign-off.
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_4_slew.spef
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

# Return the worst setup (max) or hold (min) path at a corner whose endpoint is not in the
# list of those already passed over, or "" where none is left.
proc worst_open_path {delay corner passed} {
  foreach candidate [find_timing_paths -path_delay $delay -corner $corner -endpoint_path_count 1 \
      -group_path_count [expr {[llength $passed] + 1}]] {
    if {[lsearch -exact $passed [get_full_name [get_property $candidate endpoint]]] < 0} {
      return $candidate
    }
  }
  return ""
}

# Return the database instances on a path's data path, in order, each once.
proc data_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Return the worst setup slack at SS of the paths through a cell's outputs.
proc setup_through {inst} {
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -corner SS -through $outputs]
  if {$paths eq ""} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

set cells_before [placed_cells]
set wired_before [wired_nets]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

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

# Setup is judged as sign-off's functional mode judges it, with scan_en and test_mode held low:
# the flow's own constraints time them at the core clock, and on the slice's first ECO run the
# swaps went to scan_en paths that the functional mode never sees. Hold is judged without the
# case analysis, so that the shift paths into the scan inputs stay in view.
source constraints/func_static.sdc
set swapped 0
set sped {}
set passes 0
set stuck {}
while {1} {
  set path [worst_open_path max SS $stuck]
  if {$path eq "" || [get_property $path slack] >= $eco_setup_margin} {
    break
  }
  set moved 0
  foreach inst [data_path_insts $path] {
    set master [slvt_master [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      dict set sped [$inst getName] 1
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
puts "eco: $passes paths, worst setup [format %.1f [sta::worst_slack -max -corner SS]] ps"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# No path at FF may end below the hold floor. Sign-off read control's hold up to 3 ps below the
# flow's figure (an input left at +0.5 ps read -0.19 ps, and +3.0 ps read +1.44 ps), and flat
# timing across the hierarchy reads hold inside a partition some 4 to 6 ps worse than the
# partition alone, so the floor keeps 6 ps. On each path below the floor, the stage first takes
# back its own swaps; on a path without any, each cell takes its next slower flavour where setup
# at SS through it keeps the guard. A path with neither is passed over and named.
# A slower flavour also drives its net more slowly: at the 6 ps floor control's first run slowed
# 649 cells, and six pins then broke the 320 ps slew limit at SS in sign-off's electrical check.
# So a slowing swap is taken back where it adds a slew miss to those the stage began with.
set eco_hold_floor 6.0
set eco_setup_guard 10.0
set slew_misses [sta::max_slew_violation_count]
set hold_passed {}
set restored 0
set slowed 0
while {1} {
  set path [worst_open_path min FF $hold_passed]
  if {$path eq "" || [get_property $path slack] >= $eco_hold_floor} {
    break
  }
  set insts [data_path_insts $path]
  set moved 0
  foreach inst $insts {
    if {[dict exists $sped [$inst getName]]} {
      $inst swapMaster [dict get $masters_before [$inst getName]]
      dict unset sped [$inst getName]
      incr moved
    }
  }
  incr restored $moved
  incr swapped -$moved
  if {$moved == 0} {
    foreach inst $insts {
      set master [slower_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        continue
      }
      set previous [$inst getMaster]
      $inst swapMaster $master
      if {[setup_through $inst] < $eco_setup_guard || [sta::max_slew_violation_count] > $slew_misses} {
        $inst swapMaster $previous
      } else {
        incr moved
        incr slowed
      }
    }
  }
  if {$moved == 0} {
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend hold_passed $endpoint
    puts "eco: hold [format %.1f [get_property $path slack]] ps at $endpoint, no cell left to swap"
  }
}
puts "eco: $restored swaps taken back and $slowed cells slowed for hold, worst hold\
  [format %.1f [sta::worst_slack -min -corner FF]] ps"

# no swap may leave more slew misses than the stage began with
if {[sta::max_slew_violation_count] > $slew_misses} {
  error "eco: [sta::max_slew_violation_count] pins over their slew limit, $slew_misses before the swaps"
}
puts "eco: $slew_misses pins over their slew limit before and after the swaps"

# every cell keeps its footprint, place and orientation, and every net its wires
if {[placed_cells] ne $cells_before} {
  error "eco: a cell changed more than its threshold flavour"
}
set wired_after [wired_nets]
if {$wired_after != $wired_before} {
  error "eco: $wired_before nets had wires before the swaps, $wired_after after"
}
puts "eco: $swapped cells swapped to SLVT, $slowed to a slower flavour"
save_stage 5_5_eco
file copy -force $out/5_4_slew.spef $out/5_5_eco.spef

set figures [dict merge [timing_figures 5_5_eco] [block_figures] [clock_figures clk]]
dict set figures vt_swaps $swapped
dict set figures vt_slowed $slowed
write_figures 5_5_eco $figures
