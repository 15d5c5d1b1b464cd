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
set ::clock_tree_built 1
read_constraints
foreach corner $stage_corners {
  read_spef -corner $corner $out/5_4_repair.spef
}

# Sign-off places its port budgets at the register whose clock arrival lies nearest the mean,
# measured on its own extraction, and the flow does the same on its own. On control run 15 the
# two picked registers 9.2 ps apart, so an output that the flow read at -1.9 ps read -11.1 ps in
# sign-off, and an input at -9.2 ps read 0.0 ps. The swaps aim 15 ps beyond zero to cover that.
set eco_setup_margin 15

set cells_before [placed_cells]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# A swap outside the global router's incremental mode crashes in the router's net callback, so
# the swaps run inside it; the router's guides of the swapped cells' nets are not used again.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns 100

# The resizer's threshold move can also take a larger size; such cells go back to their own
# master, since their wires would need the router. Every other cell keeps its footprint, place
# and orientation.
set db [ord::get_db]
set swapped 0
set restored {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco: new cell $name"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[footprint $before] ne [footprint $after]} {
    $inst swapMaster [$db findMaster $before]
    lappend restored "$name $after"
  } else {
    incr swapped
  }
}
global_route -end_incremental -allow_congestion
foreach item $restored {
  puts "eco: restored [lindex $item 0], which the resizer had made [lindex $item 1]"
}
if {[placed_cells] ne $cells_before} {
  error "eco: a cell changed more than its threshold flavour"
}
puts "eco: $swapped cells swapped to another threshold flavour"
save_stage 5_5_eco
file copy -force $out/5_4_repair.spef $out/5_5_eco.spef

set figures [dict merge [timing_figures 5_5_eco] [block_figures] [clock_figures clk]]
dict set figures vt_swaps $swapped
write_figures 5_5_eco $figures
