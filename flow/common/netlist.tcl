# Netlist writing

# Masters with no Liberty cell (tap, fill, end caps) are physical only, and leave the netlist.
proc physical_only_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# A net may not share its name with an instance in Verilog, and readers such as Yosys stop on
# it. The spare gates' tie cell and its net were made with one name, so such nets take a suffix.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "netlist: $renamed nets renamed apart from instances of the same name"
}
