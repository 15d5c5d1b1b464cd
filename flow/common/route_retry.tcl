# Detailed route of the repair, again

# A new session from the database before the repair's detailed route, with the wires off around
# every cell where an earlier attempt stopped.
set stage_corners {SS FF}
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/tree.tcl
source flow/common/extract.tcl
source flow/common/routing.tcl
source flow/common/reroute.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
open_stage 5_4_unrouted
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# take the wires off around each stopped pin's cell
set file [open $out/5_4_stopped.txt]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "retry: no cell $name in 5_4_unrouted.odb"
  }
  puts "retry: wires taken off [unroute_around $inst] nets around $name"
}
finish_repair_route 0
