# Control partition global placement

# Placement times setup only, so load the slow corner alone: that makes each timing update
# of the placer about three times faster.
set stage_corners SS
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/common/gates.tcl
open_stage 3_pdn
read_constraints
check_constraints

# Pad the outstanding-load counter by two sites a cell, so that it keeps room for a later
# change of its limit.
set load_count [get_cells -quiet {u_load_count.*}]
if {[llength $load_count] == 0} {
  error "place: no cells of the load counter"
}
set_placement_padding -instances $load_count -right 2

# Drop the synthesis buffers, which placement-based repair replaces with better ones.
remove_buffers

# Hold the middle 80 um of the partition to 40% of cells. Every load and store line crosses
# it, and at the density of the rest its own wiring took the horizontal tracks that the
# crossing nets need (global route overflow between x = 180 and 240 um).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
create_blockage -region [list [expr {$middle - 40}] [expr {double([$die yMin]) / $dbu}] \
  [expr {$middle + 40}] [expr {double([$die yMax]) / $dbu}]] -max_density 40

# Place for timing, with the clock and wire estimates of the constraints. The placer's own
# repair is only a guide and is undone, because its buffering of high-fanout nets like
# scan_en follows the placement as a chain instead of a tree.
global_placement -timing_driven -routability_driven -density 0.65 -keep_resize_below_overflow 0

# The detailed placer takes a partial blockage for a full one, so remove it once placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Split the clock gates whose registers the placer spread along the partition, in runs of at
# most 120 um (three for each of the store queue's gates). The copies take their place in the
# legalization.
puts "place: [split_wide_gates $clock_gate_cell 120] clock gate copies"

# put a group of spare gates beside the load counter
set anchors [lmap cell $load_count {sta::sta_to_db_inst $cell}]
set spares [add_spares spare_load_count $anchors $spare_masters]
global_connect
puts "place: $spares spare cells beside [llength $load_count] load counter cells"

# The cells are not on their rows yet, so check their supply pins but not the grid.
check_supplies {}
save_stage 4_1_gplace
