# Clock gates: splitting those whose registers lie far apart

# Synthesis gives one clock gate to each enable, however far apart its registers end up. On
# control, seven gates of the store queue and its staging drive 193 to 787 registers each, which
# the placer spreads over 260 to 340 um along the partition, since each entry holds the bits of
# all four slices' store ports. The tree builder then gave each gate a tree of its own from the
# gate's one place, with upper nets up to 292 um long on one buffer: wire delay that the slow
# corner's balancing cannot match at the fast corner (skew 84.2 ps at SS and 110.6 ps at FF on
# the global route of control's run 14, the latest branches those of these gates).
#
# Each such gate is copied instead: its registers are cut into runs of equal length along the
# partition, no longer than the limit, and each run gets a copy of the gate at its centre, on
# the same clock, enable and test enable nets. The register tree then carries the clock across
# the partition, and each copy's own tree stays local. A copy gates exactly as the original
# does, so every register keeps its clock function.

# Return the registers' clock pins on a net as {iterm x y}, in microns.
proc gate_sinks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $sinks
}

# Split every gate of the given cell whose registers extend more than the limit along x, and
# return the number of copies added. The run nearest the gate keeps it, and the gate moves to
# that run's centre; the next legalization places the gates and their copies.
proc split_wide_gates {cell limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend gates $inst
    }
  }
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [gate_sinks $output]
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set extent [expr {[lindex $xs end] - [lindex $xs 0]}]
    if {$extent <= $limit} {
      continue
    }

    # cut the registers into runs of equal length
    set count [expr {int(ceil($extent / $limit))}]
    set step [expr {$extent / $count}]
    set groups [lrepeat $count {}]
    foreach sink $sinks {
      set k [expr {min($count - 1, int(([lindex $sink 1] - [lindex $xs 0]) / $step))}]
      lset groups $k [concat [lindex $groups $k] [list $sink]]
    }
    set groups [lsearch -all -inline -not -exact $groups {}]

    # the run nearest the gate keeps it
    lassign [$gate getLocation] gx gy
    set centres {}
    set kept 0
    set best ""
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set distance [expr {abs($cx * $dbu - $gx) + abs($cy * $dbu - $gy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set kept [llength $centres]
      }
      lappend centres [list $cx $cy]
    }

    set inputs {}
    foreach term {CLK ENA SE} {
      dict set inputs $term [[$gate findITerm $term] getNet]
    }
    set index 0
    foreach group $groups centre $centres {
      lassign $centre cx cy
      set x [expr {int($cx * $dbu)}]
      set y [expr {int($cy * $dbu)}]
      if {$index == $kept} {
        $gate setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        dict for {term net} $inputs {
          if {$net ne "NULL"} {
            [$copy findITerm $term] connect $net
          }
        }
        set copy_net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $copy_net setSigType [$output getSigType]
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr added
      }
      incr index
    }
    puts [format "gates: %s, %d registers over %.1f um, split into %d gates" [$gate getName] \
      [llength $sinks] $extent [llength $groups]]
  }
  return $added
}
