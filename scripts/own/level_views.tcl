# Netlist and parasitics of one level

# A routed database is extracted with the kit's rules. A placed one gets estimated wires, with
# M5 for clock nets as in the placement stages, and every slack that rests on it is an estimate.
set stage_corners TT
source flow/common/open.tcl
source flow/common/netlist.tcl
set database $::env(DATABASE)
set folder $::env(OUT)
file mkdir $folder

# read the database
read_db $database
puts "level_views: $database"

# extract or estimate the wires
set spef $folder/$level.spef
file delete $spef
if {$::env(WIRES) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
} else {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}

# OpenROAD writes no SPEF when it extracted nothing, and says so only in a note.
if {![file exists $spef]} {
  error "level_views: no parasitics from $database, which may not be routed"
}

# Write the netlist beside it, without the cells that no Liberty describes (fill and taps):
# with them the flat top had 4.35 million instances instead of about 236,000.
write_verilog -remove_cells [physical_only_masters] $folder/$level.v
puts "level_views: wrote $folder/$level.v and $spef, $::env(WIRES) wires"
