# Proof of the top's functional exception on scan_in
#
# The top's functional constraints drop the setup check from its scan_in ports, because the
# partitions' timing views time those ports into their scan flops' SI pins with nothing of
# scan_en. OpenSTA times them in a flat netlist too: the kit's scan flops have a setup arc at SI
# with no condition on SE. The exception is true if no functional state depends on scan_in: every
# endpoint that a scan_in port reaches must be the SI pin of a scan flop whose SE pin the case
# analysis holds at 0. The kit gives each such flop (SDFH, SDFL) the next state
# (!D * !SE) + (!D * !SI) + (SE * !SI) of its inverted output, which is !D whatever SI is once SE
# is 0.
#
# flat_timing.tcl sources this file and calls the procedure for the functional mode. Run alone
# ('make own-scan-in-proof LEVEL=... SCAN_IN_SDC=...'), it reads one level's database with the
# SDC files that SCAN_IN_SDC lists and exits with code 1 on any other endpoint.

proc scan_in_proof {out} {
  set scan_inputs [get_ports -quiet scan_in*]
  if {![llength $scan_inputs]} {
    return "no scan_in port, so the functional exception on scan_in is unproven"
  }
  set endpoints [get_fanout -from $scan_inputs -flat -endpoints_only]
  if {![llength $endpoints]} {
    return "no endpoint behind [llength $scan_inputs] scan_in ports, so the exception is unproven"
  }
  set others {}
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      lappend others "$name (a port)"
      continue
    }
    set instance [$pin instance]
    set master [get_name [$instance liberty_cell]]
    if {[get_property $pin lib_pin_name] ne "SI" || ![string match {SDF[HL]x*} $master]} {
      lappend others "$name ($master)"
      continue
    }
    set enable [get_pins -quiet -of_objects [get_cells [get_full_name $instance]] -filter "lib_pin_name==SE"]
    set value [expr {[llength $enable] ? [sta::pin_sim_logic_value $enable] : "none"}]
    if {$value ne "0"} {
      lappend others "$name (SE at $value)"
    }
  }
  if {[llength $others]} {
    set file [open $out/scan_in_endpoints.txt w]
    puts $file [join $others "\n"]
    close $file
    return "[llength $others] of [llength $endpoints] endpoints behind scan_in are not a scan input\
      held off by SE at 0, e.g. [lrange $others 0 2], all in $out/scan_in_endpoints.txt"
  }
  puts "scan_in_proof: [llength $scan_inputs] scan_in ports reach [llength $endpoints] endpoints, each\
    the SI pin of a scan flop with SE at 0: the exception holds"
  return ""
}

if {[info exists ::env(SCAN_IN_SDC)] && [info exists ::env(DATABASE)]} {
  set stage_corners SS
  source flow/common/open.tcl
  set folder $::env(OUT)
  file mkdir $folder
  read_db $::env(DATABASE)
  set clock_tree_built 0
  foreach file $::env(SCAN_IN_SDC) {
    read_sdc $file
  }
  puts "scan_in_proof: $::env(DATABASE) with $::env(SCAN_IN_SDC)"
  set problem [scan_in_proof $folder]
  if {$problem ne ""} {
    puts "scan_in_proof: FAIL: $problem"
    exit 1
  }
}
