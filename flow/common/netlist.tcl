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

# Synthesis merges equal outputs and ties constant outputs to one tie cell, so one net can
# carry several output ports, which layout-versus-schematic reads as a short between the pins.
# Move each further port onto a net of its own, placed at the port and driven by a tie cell of
# its own where the shared net is a constant, or else by a buffer from the shared net. Buffers
# behind one tie cell would hang its whole fanout on one long net, which broke the slew limit
# by four nanoseconds across control.
proc own_output_nets {buffer_master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  if {$buffer eq "NULL"} {
    error "own_output_nets: no master $buffer_master"
  }
  set moved 0
  set tied 0
  foreach net [$block getNets] {
    set ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$net getBTerms]]
    if {[llength $ports] < 2} continue

    # find a tie cell that drives the net
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie $iterm
      }
    }
    foreach bterm [lrange $ports 1 end] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        error "own_output_nets: [$bterm getName] shares net [$net getName] and is no output"
      }
      set base [string map {[ _ ] {}} [$bterm getName]]
      set own_net [odb::dbNet_create $block "${base}_own"]
      $bterm disconnect
      $bterm connect $own_net
      if {$tie ne ""} {
        set driver [odb::dbInst_create $block [[$tie getInst] getMaster] "${base}_own_tie"]
        [$driver findITerm [[$tie getMTerm] getName]] connect $own_net
        incr tied
      } else {
        set driver [odb::dbInst_create $block $buffer "${base}_own_buffer"]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $own_net
      }
      set box [$bterm getBBox]
      $driver setLocation [$box xMin] [$box yMin]
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  puts "netlist: $moved output ports moved onto nets of their own, $tied of them on tie cells of their own"
  return $moved
}

# Fail on any net that still carries more than one port.
proc check_output_nets {} {
  set shared {}
  foreach net [[ord::get_db_block] getNets] {
    set ports [$net getBTerms]
    if {[llength $ports] > 1} {
      lappend shared "[$net getName]: [lmap bterm $ports {$bterm getName}]"
    }
  }
  if {[llength $shared]} {
    error "check_output_nets: [llength $shared] nets carry several ports\n[join [lrange $shared 0 19] \n]"
  }
  puts "netlist: every net carries one port at most"
}
