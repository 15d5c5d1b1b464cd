# ECO A threshold swaps on the routed change

# The new gates stand at the last stage's register inputs, behind the rounding's infinity flag,
# so they lengthen paths that had 15.8 ps of setup on the tenth pass. As the flow's own ECO stage
# does, cells on the paths within the margin take their SLVT flavour, and cells on paths below the
# hold floor a slower one. The flavours are drawn alike, so the route and its extraction stand.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/netlist.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/common/flavours.tcl
source flow/$level/route.tcl

set out $::env(ECO_OUT)
read_db $out/eco_routed.odb
set_dont_use [get_lib_cells $dont_use_cells]
foreach corner $stage_corners {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints
set routed [timing_figures eco_routed]

# Return the worst path of a kind at a corner whose endpoint has not been passed over, or "".
proc worst_open_path {delay corner passed} {
  foreach candidate [find_timing_paths -path_delay $delay -corner $corner -endpoint_path_count 1 \
      -group_path_count [expr {[llength $passed] + 1}]] {
    if {[lsearch -exact $passed [get_full_name [get_property $candidate endpoint]]] < 0} {
      return $candidate
    }
  }
  return ""
}

# Return the database instances on a path's data path, each once.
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

# Return the worst setup slack at SS through a cell's outputs.
proc setup_through {inst} {
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -corner SS -through $outputs]
  if {$paths eq ""} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

set cells_before [placed_cells]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# Swaps outside the global router's incremental mode crash in its net callback.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# speed up setup in the functional mode, 15 ps beyond zero as the flow's ECO stage aims
source constraints/func_static.sdc
set setup_margin 15
set swapped 0
set sped {}
set stuck {}
while {1} {
  set path [worst_open_path max SS $stuck]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} {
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
  incr swapped $moved
  if {$moved == 0} {
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend stuck $endpoint
    puts "eco: [format %.1f [get_property $path slack]] ps at $endpoint, no cell left to swap"
  }
}
puts "eco: $swapped cells swapped to SLVT, worst setup [format %.1f [sta::worst_slack -max -corner SS]] ps"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Keep hold at FF above the flow's floor: take back this script's swaps on a path below it, or
# else slow its cells where setup through them keeps the guard and no slew miss is added.
set hold_floor 6.0
set setup_guard 10.0
set slew_misses [sta::max_slew_violation_count]
set hold_passed {}
set restored 0
set slowed 0
while {1} {
  set path [worst_open_path min FF $hold_passed]
  if {$path eq "" || [get_property $path slack] >= $hold_floor} {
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
  if {$moved == 0} {
    foreach inst $insts {
      set master [slower_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        continue
      }
      set previous [$inst getMaster]
      $inst swapMaster $master
      if {[setup_through $inst] < $setup_guard || [sta::max_slew_violation_count] > $slew_misses} {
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
puts "eco: $restored swaps taken back and $slowed cells slowed, worst hold [format %.1f [sta::worst_slack -min -corner FF]] ps"

# every cell keeps its footprint and place, and no slew miss is added
if {[placed_cells] ne $cells_before} {
  error "eco: a cell changed more than its threshold flavour"
}
if {[sta::max_slew_violation_count] > $slew_misses} {
  error "eco: [sta::max_slew_violation_count] pins over their slew limit, $slew_misses before the swaps"
}

# write the database, its DEF and the netlist
check_output_nets
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [physical_only_masters] $out/6_final.v

# report setup at SS and hold at FF, overall and through the new gates
set after [timing_figures eco_final]
set new_pins [get_pins -of_objects [get_cells eco_a_*_gate] -filter "direction == output"]
report_checks -path_delay max -corner SS -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 -fields {slew cap input_pins fanout} > $out/reports/eco_gates_setup.rpt
report_checks -path_delay min -corner FF -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 -fields {slew cap input_pins fanout} > $out/reports/eco_gates_hold.rpt
set gates_setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -through $new_pins] 0] slack]
set gates_hold [get_property [lindex [find_timing_paths -path_delay min -corner FF -through $new_pins] 0] slack]
puts [format "%-18s %10s %10s" figure routed swapped]
foreach key {wns_ps wns_internal_ps tns_ps hold_ps} {
  puts [format "%-18s %10s %10s" $key [dict get $routed $key] [dict get $after $key]]
}
puts [format "through the new gates: setup at SS %.1f ps, hold at FF %.1f ps" $gates_setup $gates_hold]

# carry the route's figures over, under this stage's timing
set file [open $out/reports/eco_routed.json]
set text [read $file]
close $file
set figures {}
foreach {line key value} [regexp -all -inline -line {^\s*"(\w+)": "?([^",]*)"?,?$} $text] {
  dict set figures $key $value
}
if {![dict exists $figures cells_added]} {
  error "eco: no cells_added in $out/reports/eco_routed.json"
}
dict unset figures level
dict unset figures stage
set figures [dict merge $figures $after]
dict set figures vt_swaps [dict size $sped]
dict set figures vt_slowed $slowed
dict set figures gates_setup_ps [format %.1f $gates_setup]
dict set figures gates_hold_ps [format %.1f $gates_hold]
write_figures eco_final $figures
