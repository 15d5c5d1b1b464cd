# Threshold flavours of a cell

# Return the SLVT master of a cell's LVT or RVT master, or "" where there is none.
proc slvt_master {master_name} {
  if {![regsub {_(L|R)$} $master_name {_SL} name]} {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Return the next slower flavour of a cell's master (SLVT to LVT, LVT to RVT), or "".
proc slower_master {master_name} {
  if {[regsub {_SL$} $master_name {_L} name] == 0 && [regsub {_L$} $master_name {_R} name] == 0} {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}
