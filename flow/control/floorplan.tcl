# Control partition floorplan

source flow/common/open.tcl
source flow/common/top_plan.tcl
source flow/common/pins.tcl
source flow/common/checks.tcl
source build/lane_slice/outline.tcl
open_stage 2_2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure cells and SRAMs
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells, %d SRAMs of %.0f um2" $cell_area [llength $srams] $sram_area]

# Span control from the west end of slice 0's port window to the east end of slice 3's, so
# that every slice bundle drops straight into its slice. That is 2w + 156 um for slices w wide.
set origins [slice_origins $slice_die_width]
set control_x [expr {$slice_die_width - $control_window}]
set die_width [expr {[lindex $origins end] + $control_window - $control_x}]

# Size the height for the planned utilization, but never below the upright SRAMs with a row
# band above and below them, nor below the height that the horizontal tracks across the middle
# need. The memories bind. The cell area grows by about a fifth from synthesis to placement,
# mostly in port buffers and slew repair along the 460 um rows, and by a tenth more in the
# clock tree and hold repair.
set utilization 0.54
set placement_growth 0.36
set core_margin 1.08
set sram_keepout 2.0
set sram_halo_y 1.08
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_area [expr {($cell_area * (1.0 + $placement_growth) + $sram_area) / $utilization}]
set core_height [expr {max($core_area / $core_width, $sram_height + 2 * $sram_halo_y,
  $control_height - 2 * $core_margin)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Stand the two instruction memories upright at the two ends, low half to the west, centred
# on the core's height, with their pins facing the rows. Their pins are all on the LEF's left
# edge, so the west one is mirrored. Turned R90 they fit a 48 um partition, but every fourth
# pin then lies beside the end of an M4 supply bar of the macro, and the detailed router
# finds no access to it (DRT-0073).
set sram_y [expr {$core_margin + round(($core_height - $sram_height) / 2 / $row_height) * $row_height}]

# Move them to the nearest row on which the SRAM pins' centres lie on M4 tracks. Off the
# tracks the detailed router finds no access to them either (DRT-0255).
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    break
  }
}
set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set row_dbu [expr {round($row_height * $dbu)}]
set wanted [expr {round($sram_y * $dbu)}]
set snapped ""
foreach step {0 -1 1 -2 2 -3 3 -4 4} {
  set y [expr {$wanted + $step * $row_dbu}]
  if {($y + $pin_offset - $m4_origin) % $m4_pitch == 0} {
    set snapped $y
    break
  }
}
if {$snapped eq ""} {
  error "floorplan: no row within 4 of the centre puts the SRAM pins on M4 tracks"
}
set sram_y [expr {double($snapped) / $dbu}]
if {$sram_y < $core_margin || $sram_y + $sram_height > $core_margin + $core_height} {
  error "floorplan: the SRAMs at y $sram_y um leave the core"
}

set sram_places [list \
  *u_imem_low.* $core_margin MY \
  *u_imem_high.* [expr {$core_margin + floor(($core_width - $sram_width) / $site_width) * $site_width}] R0]
foreach {pattern sram_x orient} $sram_places {
  set matches [lsearch -all -inline -glob [lmap sram $srams {$sram getName}] $pattern]
  if {[llength $matches] != 1} {
    error "floorplan: SRAM pattern $pattern matches [llength $matches] instances"
  }
  set inst [$block findInst [lindex $matches 0]]
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f um, with its pins on M4 tracks" [$inst getName] $orient $sram_x $sram_y]
}
check_macros

# cut the rows around the memories and insert taps
set tap_distance 25
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_keepout -halo_width_y $sram_halo_y

# Drop each slice bundle over its slice's port window, pin for pin. A mirrored slice shows
# its pins in the opposite order.
set snap [expr {[lindex [layer_tracks M5 0 1] 1] - [lindex [layer_tracks M5 0 1] 0]}]
set track_origin [lindex [layer_tracks M5 0 1] 0]
set pin_width [expr {double([[[ord::get_db_tech] findLayer M5] getWidth]) / $dbu}]
set pin_depth [expr {4 * $pin_width}]
foreach origin $origins orient $slice_orients slice {0 1 2 3} {
  foreach pin $slice_north_pins {
    lassign $pin name offset
    if {![regsub {^(mv|ld|st|flag)_} $name "\\1_s${slice}_" control_name]} {
      continue
    }
    if {$orient eq "MY"} {
      set offset [expr {$slice_die_width - $offset}]
    }
    set x [expr {$origin + $offset - $control_x}]
    set x [expr {$track_origin + round(($x - $track_origin) / $snap) * $snap}]
    place_pin -pin_name $control_name -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list $pin_width $pin_depth]
  }
}

# Put the rotate control and ring ports in the gap over the channel between slices 1 and 2,
# the clock with them, and the reset and test ports in the gap between slices 0 and 1.
set centre_from [expr {[lindex $origins 1] + $slice_die_width - $control_x + 0.5}]
set centre_to [expr {[lindex $origins 2] - $control_x - 0.5}]
set centre_pins [list {*}[port_bits rot_ctl_*] clk {*}[port_bits cfg_*]]
place_edge_pins $centre_pins S $centre_from $centre_to M5
set west_from [expr {$control_window + 0.5}]
set west_to [expr {[lindex $origins 1] + $slice_die_width - $control_window - $control_x - 0.5}]
set test_pins [list rst_n por_n scan_en test_mode {*}[port_bits scan_in*] {*}[port_bits scan_out*]]
place_edge_pins $test_pins S $west_from $west_to M5

# Put the AXI4 pins on the north edge between the memories. Bytes 0 to 15 of a beat go to or
# come from slices 0 and 2, and bytes 16 to 31 slices 1 and 3, so the low halves of the read
# and write data stand west of the middle and the high halves east of it, bit by bit side by
# side, with the channels' control pins between them.
set sram_west $die_width
set sram_east 0
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set sram_west [expr {double([$box xMax]) / $dbu}]
  } else {
    set sram_east [expr {double([$box xMin]) / $dbu}]
  }
}
proc data_pins {from to} {
  set pins {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend pins "axi_wdata\[$bit\]" "axi_rdata\[$bit\]"
  }
  return $pins
}
set control_pins {}
foreach group {axi_awvalid axi_awready axi_awaddr axi_awlen axi_awsize axi_awburst
               axi_wvalid axi_wready axi_wlast axi_bvalid axi_bready axi_bresp
               axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst
               axi_rvalid axi_rready axi_rlast axi_rresp} {
  lappend control_pins {*}[port_bits $group]
}
set axi_pins [list {*}[data_pins 0 127] {*}$control_pins {*}[data_pins 128 255]]
if {[llength $axi_pins] != [llength [get_ports axi_*]]} {
  error "floorplan: [llength $axi_pins] AXI4 pins placed of [llength [get_ports axi_*]]"
}
place_edge_pins $axi_pins N [expr {$sram_west + 1.0}] [expr {$sram_east - 1.0}] M5

save_stage 2_3_floorplan
