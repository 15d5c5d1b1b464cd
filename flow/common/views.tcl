# Partition views for the top

# Take the view to write, a corner's timing model or the abstract. A timing session loads its
# own corner alone: with several loaded, every model takes the slow corner's clock to output,
# which hides hold misses at the top.
set view $::env(VIEW)
if {$view eq "lef"} {
  set stage_corners TT
} else {
  set stage_corners [list $view]
}
source flow/common/open.tcl
source flow/common/netlist.tcl

# The database folder is the level's own unless VIEW_SOURCE names another, such as a layout ECO's.
if {[info exists ::env(VIEW_SOURCE)]} {
  set out $::env(VIEW_SOURCE)
}
open_stage 6_final
set views $out/views
file mkdir $views

# Block every routing layer that the partition uses over its whole area, so that the top
# crosses it on M7 only. The netlist goes with the abstract.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells [physical_only_masters] $views/$level.v
  puts "views: $views/$level.lef, $views/$level.v"
  exit
}

# Clock the block through its built tree, with the routed parasitics, so that the model carries
# the tree's real latency. Leave the ports' drivers and loads out: a driving cell on the clock
# port would be counted into every arc of the model.
source constraints/budgets.tcl
create_clock -name clk -period $core_period [get_ports clk]
set_propagated_clock [get_clocks clk]
read_spef $out/6_final.spef

# write the timing model
set model $views/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $model

# Give each output that a tie cell holds its constant as a function. The model has no arc for
# it, so the top would otherwise see an unconstrained endpoint at that port.
set constants {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match TIEHI* [$master getName]]} {
      dict set constants [$bterm getName] 1
    } elseif {[$iterm isOutputSignal] && [string match TIELO* [$master getName]]} {
      dict set constants [$bterm getName] 0
    }
  }
}
set file [open $model]
set text [read $file]
close $file

# The top balances its own tree against the model's clock tree path, so it must be there.
set trees [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([-0-9.]+)"} $text]
if {[llength $trees] != 4} {
  error "views: [expr {[llength $trees] / 2}] clock tree paths in $model, expected 2"
}
puts "views: clock tree path from [lindex $trees 1] to [lindex $trees 3] in the model's time unit"
dict for {name value} $constants {
  set pattern "(pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\) .\n(\\s*)direction : output;)"
  if {![regsub $pattern $text "\\1\n\\2function : \"$value\";" text]} {
    error "views: no output pin $name in $model"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: $model, [dict size $constants] constant outputs"
