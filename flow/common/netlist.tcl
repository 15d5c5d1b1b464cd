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
