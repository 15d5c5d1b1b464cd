# Flat timing across the levels

# The wrapper scripts/own/flat_timing.py sets top, libs, netlists, spefs, sdc, mode, corner,
# propagated, out and port_clocks before this file is read.
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL: $message"
}

# read the corner's Liberty
foreach lib $libs {
  read_liberty $lib
}
puts "flat_timing: [llength $libs] Liberty files at $corner"

# link the top with every partition's netlist
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set partitions [lsort -unique [lmap {path spef} $spefs {if {$path eq ""} continue; set path}]]
puts "flat_timing: $top linked, [llength [get_cells -hierarchical *]] instances"

# OpenSTA links a missing module as an empty black box with a warning, so that the partition's
# paths would drop out of the run unseen. Each partition instance must hold cells.
foreach instance $partitions {
  if {![llength [get_cells -quiet $instance/*]]} {
    fail "$instance holds no cells, its netlist is missing and it was linked as a black box"
  }
}

# The mode's SDC sets the loads of the top's output ports, which OpenSTA times wrongly when they
# come after the SPEF, and a second read of a SPEF with -path adds to the first. So the SDC goes
# first and each SPEF is read once. The SDC then picks the register nearest the mean clock
# arrival without wire delays, which moves its reference by a few picoseconds at most.
set clock_tree_built $propagated
foreach file $sdc {
  read_sdc $file
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode constraints from $sdc, clocks [expr {$propagated ? "propagated" : "ideal"}]"

# read each level's parasitics
foreach {path spef} $spefs {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
puts "flat_timing: parasitics of [expr {[llength $spefs] / 2}] instances read"

# The partitions' own SDC give their SRAMs, which have a typical view only, a 10% derate. The
# top's SDC has no SRAM to name, so the flat run adds it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Every driver with a load must carry parasitics. Unloaded drivers (unused port bits, spare
# cells, unread SRAM outputs) have none in an extracted SPEF either. Tie cells are passed over:
# their nets are constant, and where a tie cell bears its net's name, OpenSTA reads the net's
# inner nodes in the SPEF as pins of that cell and drops the net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend bare $name
    continue
  }
  if {![$pin is_driver]} {
    continue
  }
  if {![$pin is_top_level_port] && [string match TIE* [[[$pin instance] cell] name]]} {
    continue
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    if {[$edges has_next]} {
      lappend bare $name
    }
    $edges finish
  }
}
if {[llength $bare]} {
  set file [open $out/unannotated.txt w]
  puts $file [join $bare "\n"]
  close $file
  fail "[llength $bare] loaded drivers have no parasitics, e.g. [lrange $bare 0 4], all in $out/unannotated.txt"
} else {
  puts "flat_timing: every loaded driver carries parasitics"
}

# Return the worst slack of the paths that the arguments select, or "none".
proc worst {check args} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# registers of each level
set registers [dict create]
foreach cell [all_registers -cells] {
  set level [lindex [split [get_full_name $cell] /] 0]
  if {$level ni $partitions} {
    set level $top
  }
  dict lappend registers $level $cell
}
set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]

# worst slack inside each level and across the boundaries
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set overall [worst $check]
  if {$overall eq "none"} {
    fail "$kind: no constrained path"
    continue
  }
  puts [format "flat_timing: %-5s %-6s %-6s %-12s %9s ps" $kind $mode $corner all $overall]
  foreach level [lsort [dict keys $registers]] {
    set cells [dict get $registers $level]
    set slack [worst $check -from $cells -to $cells]
    puts [format "flat_timing: %-5s %-6s %-6s %-12s %9s ps" $kind $mode $corner "in $level" $slack]
    report_checks -path_delay $check -from $cells -to $cells -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/${kind}_in_$level.rpt
  }
  set slack [worst $check -through $boundary]
  puts [format "flat_timing: %-5s %-6s %-6s %-12s %9s ps" $kind $mode $corner across $slack]
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/$kind.rpt
  report_checks -path_delay $check -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/${kind}_across.rpt
  if {$overall < 0} {
    fail "$kind slack $overall ps in $mode at $corner, see $out/$kind.rpt"
  }
}

# Write the clock arrival of clk at each register behind a partition port, and at each of the
# top's own registers on clk, for the check of skew across the levels. The arrival is the one
# that the port budgets count from: the mean of the early and late rising edge at the clock
# pin, as the SDC helper of sign-off measures it, in ps from the clock's source.
if {$port_clocks ne "" && !$propagated} {
  file delete $port_clocks
  puts "flat_timing: clocks are ideal, so no clock arrival is written"
} elseif {$port_clocks ne ""} {
  set file [open $port_clocks w]
  puts $file "level\tregister\tarrival_ps"
  proc arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
      return ""
    }
    return [format %.2f [sta::time_sta_ui [lindex [dict get $found clk] 1]]]
  }
  set ports 0
  foreach instance $partitions {
    set behind {}
    foreach pin [get_pins $instance/*] {
      if {[regexp {/(clk|rst_n|por_n|scan_en|test_mode)$} [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set cells [get_cells -quiet -of_objects [get_fanout -from $pin -flat -endpoints_only]]
      } else {
        set cells [get_cells -quiet -of_objects [get_fanin -to $pin -flat -startpoints_only]]
      }
      foreach clock [get_pins -quiet -of_objects $cells -filter "is_register_clock"] {
        dict set behind [get_full_name $clock] $clock
      }
    }
    dict for {name clock} $behind {
      set time [arrival $clock]
      if {$time ne ""} {
        puts $file "$instance\t$name\t$time"
        incr ports
      }
    }
  }
  foreach clock [get_pins -quiet -of_objects [dict get $registers $top] -filter "is_register_clock"] {
    set time [arrival $clock]
    if {$time ne ""} {
      puts $file "$top\t[get_full_name $clock]\t$time"
    }
  }
  close $file
  puts "flat_timing: clock arrival at $ports port registers in $port_clocks"
}

# The top's functional constraints drop the setup check from its scan_in ports: prove it true.
if {$mode eq "func"} {
  source scripts/own/scan_in_proof.tcl
  set problem [scan_in_proof $out]
  if {$problem ne ""} {
    fail $problem
  }
}

if {[llength $failures]} {
  puts "flat_timing: $mode $corner: [llength $failures] checks failed"
} else {
  puts "flat_timing: $mode $corner: pass"
}
puts "flat_timing: done"
