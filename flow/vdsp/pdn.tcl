# Top power grid

source flow/common/open.tcl
source flow/common/checks.tcl
open_stage 2_3_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own area (strip, channels and the corners beside control) gets the partitions'
# grid: rails on M1 and M2, straps on M5 and M6. The partitions block M1 to M6, which cuts
# these layers at their edges. M7 straps run over everything and join the partitions' M6
# supply pins, and the M8 and M9 mesh above spreads the bumps' current. The mesh is as dense
# as the wide-metal rules allow (straps under 2 um, 1 um apart), because each partition's
# current enters it around one point.
# Feed the rows above control through the M7 pairs that run on from control. Their M6
# pair stands in those rows, and the top's M7 pairs everywhere take the pitch and place of
# control's, so that above control each continues one of control's. The offsets place each
# pattern's first strap centre.
set control [$block findInst u_control]
set control_box [$control getBBox]
set control_width [expr {double([$control_box getDX]) / $dbu}]
set core [$block getCoreArea]
set band_bottom [$core yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [$control_box yMax]} {
    set band_bottom [expr {min($band_bottom, [[$row getBBox] yMin])}]
  }
}
set band_middle [expr {($band_bottom + [$core yMax]) / 2.0 / $dbu}]
set m6_offset [expr {fmod($band_middle - 0.192 - double([$core yMin]) / $dbu, 5.4)}]
set m7_offset [expr {fmod(double([$control_box xMin]) / $dbu + $control_width / 2 - 0.32, 10.8)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.2 -pitch 6.24 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.2 -pitch 6.24 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen spaces its V6 cuts 34 nm apart, against the 45 nm of the DRC deck, and its V8 cuts
# break the GDS check at their default pitch, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each partition the M7 straps stand in pairs, VSS and VDD one track apart, and one pair
# straddles the block's centre. The partitions' abstracts give each supply pin as one M6
# strap across the block, and the drop analysis feeds a block's whole current into each
# such pin at its centre, so this pair carries the block's current and must sit right there.
# A pair's centres are 0.64 um apart. A partition's grid ends at its north and south edges: a
# halo there would keep the top's M5 straps off the last rows of the strip, the north channel
# and the rows above control.
foreach cell {lane_slice control} {
  set width [expr {double([[[ord::get_db] findMaster $cell] getWidth]) / $dbu}]
  define_pdn_grid -name $cell -macro -cells $cell -orient {R0 MY} -halo {0.5 0.0 0.5 0.0} \
    -voltage_domains CORE
  add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
    -offset [expr {fmod($width / 2 - 0.32, 10.8)}]
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $cell -layers {M7 M8}
}

pdngen

# Bumps of a flip-chip array on a 45 um pitch, centred on the die, VDD and VSS alternating
# along rows and columns. A bump's pad is 16 um square, and the M9 straps of its own net
# under the pad are its landing, which become the net's pins. A pad always covers at least
# one whole strap of its net, because it is wider than a strap pitch plus a strap.
set bump_pitch 45.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]

# collect the M9 straps of each net
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps($name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  }
  puts "pdn: $name port with [llength [$bterm getBPins]] pins before the bumps"
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set bumps($name) 0
}

# land each bump on the straps of its net under its pad
set half [expr {round($pad_size / 2 * $dbu)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($x0 + $column * $bump_pitch) * $dbu)}]
    set y [expr {round(($y0 + $row * $bump_pitch) * $dbu)}]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    set pieces 0
    foreach strap $straps($name) {
      lassign $strap left bottom right top
      if {$left < $x - $half || $right > $x + $half || $bottom > $y + $half || $top < $y - $half} {
        continue
      }
      odb::dbBox_create $pin $m9 $left [expr {max($bottom, $y - $half)}] $right [expr {min($top, $y + $half)}]
      incr pieces
    }
    if {$pieces == 0} {
      error [format "pdn: the %s bump at (%.2f, %.2f) um lands on no strap" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    $pin setPlacementStatus FIRM
    incr bumps($name)
  }
}
puts [format "pdn: %d x %d bumps on a %.0f um pitch from (%.2f, %.2f) um, %d VDD and %d VSS" \
  $columns $rows $bump_pitch $x0 $y0 $bumps(VDD) $bumps(VSS)]

check_supplies {VDD VSS}
save_stage 3_pdn
