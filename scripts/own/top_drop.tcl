# Top static drop with the bump mesh

set stage_corners TT
source flow/common/open.tcl
read_db $::env(DATABASE)
read_constraints
read_spef -corner TT $::env(SPEF)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# The kit gives M8 and M9 no resistance, and the bump mesh that carries the core's current is
# on them, so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# draw each partition's measured power
set measured [dict create {*}$::env(PARTITION_MW)]
set drawn 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $measured $master]} {
    error "top_drop: no measured power for $master"
  }
  set milliwatts [dict get $measured $master]
  psm::set_inst_power $inst [sta::find_scene TT] [expr {$milliwatts * 1e-3}]
  puts [format "top_drop: %s (%s) draws %.2f mW" [$inst getName] $master $milliwatts]
  incr drawn
}
if {$drawn != 5} {
  error "top_drop: $drawn partitions given power, expected 5"
}

# analyze each rail at TT, fed only at the bumps
set report [open $out/drop.tsv w]
puts $report "rail\tdrop_pct"
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}] -corner TT
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner TT -voltage_file $out/$net.voltage.csv
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp -line {^Percentage drop\s*:\s*([0-9.]+)} $log -> drop]} {
    close $report
    file delete $out/drop.tsv
    error "top_drop: no drop for $net in the analysis"
  }
  puts $report "$net\t$drop"
  puts "top_drop: $net drop $drop%"
}
close $report
