# Rerouting after a repair on routed wires

# Return each signal net's pins and their places, to find the nets that a repair touches.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Take the wires off every net whose pins changed or moved since a net_pins record, so that
# the global and detailed routers route them again, and return their number.
proc unroute_touched {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Take the wires off every net that a detailed-route marker names, so that the router routes
# those nets afresh on their global-route guides, where its last passes could not clear them,
# and return the nets' number. The report names each marker's sources on its "srcs:" line, nets by name or
# with a "net:" prefix; instance pins and obstructions stay as they are.
proc unroute_marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      regsub {^net:} $source {} source
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names $source] < 0} {
        lappend names $source
      }
    }
  }
  if {$markers > 0 && [llength $names] == 0} {
    error "unroute_marker_nets: $markers markers in $report, but no net found on their srcs lines"
  }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [llength $names] nets of $markers markers to route again: [lrange $names 0 19]"
  return [llength $names]
}
