# Top placement repair and legalization

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/vdsp/checks.tcl
source flow/common/netlist.tcl
open_stage 4_2_stitch

# give every output port a net of its own, before any timing
own_output_nets BUFx2_ASAP7_75t_L
read_constraints
check_top_constraints
estimate_parasitics -placement

# buffer the ports
buffer_ports
set block [ord::get_db_block]
source flow/vdsp/buffers.tcl
source $out/plan.tcl

# Put an HB3 delay cell (43 ps at SS, 24 ps at FF) after the port buffer of each AXI4 input,
# in the port rows above control. Control's timing view gives its input hold checks a fixed
# clock latency, on which the 5% on-chip variation does not act, and flat timing of the fourth
# build read hold from axi_rdata into control's load return registers at -19.8 ps at SS and
# -24.9 ps in shift, where the top alone met it. Control's input budget allows 100 ps of top
# wiring, which leaves room for the cell.
unset_dont_use [get_lib_cells HB3xp67_ASAP7_75t_L]
set axi_delays {}
foreach port [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rlast axi_rdata* axi_rresp*}] {
  set name [get_full_name $port]
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "legalize: $name drives [llength $iterms] pins, expected its port buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set location [list [expr {double([lindex [$buffer getLocation] 0]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([lindex [$buffer getLocation] 1]) / [$block getDbUnitsPerMicron]}]]
  set net [get_nets -of_objects [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]]
  set tag [string map {[ _ ] {}} $name]
  lappend axi_delays [insert_buffer -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -buffer_cell HB3xp67_ASAP7_75t_L -location $location -buffer_name ${tag}_hold -net_name ${tag}_hold]
}
set_dont_use [get_lib_cells HB3xp67_ASAP7_75t_L]
global_connect
set_dont_touch $axi_delays
puts "legalize: [llength $axi_delays] AXI4 inputs with a delay cell after their port buffer"

# Lay out the pass-through inputs' cones in the lane west of stage 1, each with two HB4 delay
# cells, about 70 ps at FF. The platform bars the HB cells (*xp*), so they are freed for this
# alone.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
set delays [pass_input_cones $top_input_lane 2 HB4xp67_ASAP7_75t_L]
set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
puts "legalize: $delays delay cells in the pass-through inputs' lane"

# Give the partitions' reset and test pins branches of their own, up the channels. These nets
# also reach every register of the top, and on one shared tree the far partitions' pins come
# last, while each partition's own spread of these pins takes most of the period.
foreach pin {rst_n por_n scan_en test_mode} {
  partition_branch $pin
}

# Stand each scan output's pipeline flop over its port, so that the chain from the partition
# ends there and the port's path is a short one.
set pipes 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_out_pipe_(\d+)$} [$inst getName] -> chain]} {
    continue
  }
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $inst setLocation $x [expr {round(($top_strip_y + 0.54) * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  incr pipes
}
puts "legalize: $pipes scan output pipeline flops over their ports"

# Bring each partition's scan pins to their ports on the south edge up the channels too.
scan_branches

# Split every net of the top's own logic that drives more than 128 inputs (the rotate
# network's amount, mode and stall, and the pass-through reset) into groups of 48 loads. The
# port buffers' nets are left to the branches above and below.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set inputs 0
  set buffered 0
  foreach iterm [$net getITerms] {
    incr inputs [$iterm isInputSignal]
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$inputs > 128 && !$buffered} {
    set groups [split_fanout [get_nets [$net getName]] 48]
    puts "legalize: [$net getName], $inputs loads in $groups groups"
  }
}

# Split the top's own scan enable into three branches: pass-through stage 1 at the west end,
# stage 2 at the east end and the rest at the centre. On one net, repair strings its buffers
# into a chain along the strip that is slower than the bound at the far end. The partitions'
# branch stays on the net alone with the three buffers, so that repair never has to move loads
# off a net with a load that it may not touch (RSZ-3006).
proc scan_enable_branch {net loads name location} {
  # Lift dont_touch from the net's other loads meanwhile: insert_buffer refused the net with
  # one of them on it (ODB-1211).
  set kept {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  insert_buffer -net $net -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
    -buffer_name $name -net_name $name
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
foreach stage {pt_stage1_data* pt_out_data*} {
  set loads [get_pins -of_objects [get_cells $stage] -filter "lib_pin_name == SE"]
  set net [get_nets -of_objects [lindex $loads 0]]
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
    }
  }
  set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
  scan_enable_branch $net $loads [string trimright $stage *]_scan_en $location
}
set rest {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![$inst isDoNotTouch] && ![string match pt_*_scan_en* [$inst getName]]} {
    lappend rest $pin
  }
}
scan_enable_branch $net $rest strip_scan_en $location
puts "legalize: scan enable in two stage branches and [llength $rest] loads behind strip_scan_en"

# repair slew, capacitance, fanout and setup
repair_design
repair_timing -setup -repair_tns 100

# legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# report at the slow and fast corners
estimate_parasitics -placement
set figures [dict merge [timing_figures 4_3_place] [block_figures]]
save_stage 4_3_place
write_figures 4_3_place $figures
