include = "signoff/control.limits.toml"

# The patched copy's RTL, bench and cases, named from the project's root (make eco-source ECO=b).
design = "build/eco_b/control.json"

# Synthesis of the patched copy (make eco-synth ECO=b), and the layout ECO on control's final
# database (make eco-layout ECO=b).
[files]
synth = "build/eco_b/build/control/1_synth.v"
odb = "build/control_eco_b/6_final.odb"
gds = "build/control_eco_b/6_final.gds"

# The ECO adds gates and moves loads onto them, so logic and netlist change. Placement, the clock
# tree, ports, pins and outline stay as control's final database has them.
[frozen]
start = "build/control/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# From here on, control's own settings as its configuration gives them, with the unit bench of the
# patched copy. That configuration also sets the design and files, so it can't be included here.
# Port budgets. Every partition input enters a register and every output leaves one, so each
# crossing of the top is one flop-to-flop path; constraints/budgets.tcl splits it and leaves a
# partition port 776 ps outside. Scan shift gives half its 10 ns period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.3]

# The AXI4 budget of the top plus 100 ps of top wiring between the north pins and control.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.63]
output_ns = [0.0, 0.63]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.776]
output_ns = [0.0, 0.776]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/control/func.sdc", "constraints/func_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/control/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# the bench builds the whole core, so the other partition's memory needs its model too
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, open while the launching branch's clock is low) where a scan chain passes from one clock branch to another, added at the placement-order stitch"

[[allow]]
what = "constant_output"
names = [
  "axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst",
  "axi_rready", "axi_bready", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
  "axi_awaddr[4]", "axi_awaddr[5]",
]
reason = "AXI4 fields that the core holds fixed: every burst is two beats (len 1) of 32 bytes (size 5), incrementing, to a 64-byte aligned address, and the core always accepts read data and write responses (Architecture, AXI4 master)"

[[allow]]
what = "constant_output"
names = [
  "axi_wdata[96]", "axi_wdata[97]", "axi_wdata[98]", "axi_wdata[99]", "axi_wdata[100]", "axi_wdata[101]",
  "axi_wdata[102]", "axi_wdata[103]", "axi_wdata[104]", "axi_wdata[105]", "axi_wdata[106]", "axi_wdata[107]",
  "axi_wdata[108]", "axi_wdata[109]", "axi_wdata[110]", "axi_wdata[111]", "axi_wdata[112]", "axi_wdata[113]",
  "axi_wdata[114]", "axi_wdata[115]", "axi_wdata[116]", "axi_wdata[117]", "axi_wdata[118]", "axi_wdata[119]",
  "axi_wdata[120]", "axi_wdata[121]", "axi_wdata[122]", "axi_wdata[123]", "axi_wdata[124]", "axi_wdata[125]",
  "axi_wdata[126]", "axi_wdata[127]", "axi_wdata[224]", "axi_wdata[225]", "axi_wdata[226]", "axi_wdata[227]",
  "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]", "axi_wdata[231]", "axi_wdata[232]", "axi_wdata[233]",
  "axi_wdata[234]", "axi_wdata[235]", "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]", "axi_wdata[239]",
  "axi_wdata[240]", "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]",
  "axi_wdata[246]", "axi_wdata[247]", "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]",
  "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]", "axi_wdata[255]",
]
reason = "the write beats carry a slice's six lanes (96 bits) in each 128-bit half, and the bits above the lanes are driven low"

[[allow]]
what = "constant_output"
names = [
  "ld_s0_data[96]", "ld_s0_data[97]", "ld_s0_data[98]", "ld_s0_data[99]", "ld_s0_data[100]", "ld_s0_data[101]",
  "ld_s0_data[102]", "ld_s0_data[103]", "ld_s0_data[104]", "ld_s0_data[105]", "ld_s0_data[106]", "ld_s0_data[107]",
  "ld_s0_data[108]", "ld_s0_data[109]", "ld_s0_data[110]", "ld_s0_data[111]", "ld_s0_data[112]", "ld_s0_data[113]",
  "ld_s0_data[114]", "ld_s0_data[115]", "ld_s0_data[116]", "ld_s0_data[117]", "ld_s0_data[118]", "ld_s0_data[119]",
  "ld_s0_data[120]", "ld_s0_data[121]", "ld_s0_data[122]", "ld_s0_data[123]", "ld_s0_data[124]", "ld_s0_data[125]",
  "ld_s0_data[126]", "ld_s0_data[127]", "ld_s1_data[96]", "ld_s1_data[97]", "ld_s1_data[98]", "ld_s1_data[99]",
  "ld_s1_data[100]", "ld_s1_data[101]", "ld_s1_data[102]", "ld_s1_data[103]", "ld_s1_data[104]", "ld_s1_data[105]",
  "ld_s1_data[106]", "ld_s1_data[107]", "ld_s1_data[108]", "ld_s1_data[109]", "ld_s1_data[110]", "ld_s1_data[111]",
  "ld_s1_data[112]", "ld_s1_data[113]", "ld_s1_data[114]", "ld_s1_data[115]", "ld_s1_data[116]", "ld_s1_data[117]",
  "ld_s1_data[118]", "ld_s1_data[119]", "ld_s1_data[120]", "ld_s1_data[121]", "ld_s1_data[122]", "ld_s1_data[123]",
  "ld_s1_data[124]", "ld_s1_data[125]", "ld_s1_data[126]", "ld_s1_data[127]", "ld_s2_data[96]", "ld_s2_data[97]",
  "ld_s2_data[98]", "ld_s2_data[99]", "ld_s2_data[100]", "ld_s2_data[101]", "ld_s2_data[102]", "ld_s2_data[103]",
  "ld_s2_data[104]", "ld_s2_data[105]", "ld_s2_data[106]", "ld_s2_data[107]", "ld_s2_data[108]", "ld_s2_data[109]",
  "ld_s2_data[110]", "ld_s2_data[111]", "ld_s2_data[112]", "ld_s2_data[113]", "ld_s2_data[114]", "ld_s2_data[115]",
  "ld_s2_data[116]", "ld_s2_data[117]", "ld_s2_data[118]", "ld_s2_data[119]", "ld_s2_data[120]", "ld_s2_data[121]",
  "ld_s2_data[122]", "ld_s2_data[123]", "ld_s2_data[124]", "ld_s2_data[125]", "ld_s2_data[126]", "ld_s2_data[127]",
  "ld_s3_data[96]", "ld_s3_data[97]", "ld_s3_data[98]", "ld_s3_data[99]", "ld_s3_data[100]", "ld_s3_data[101]",
  "ld_s3_data[102]", "ld_s3_data[103]", "ld_s3_data[104]", "ld_s3_data[105]", "ld_s3_data[106]", "ld_s3_data[107]",
  "ld_s3_data[108]", "ld_s3_data[109]", "ld_s3_data[110]", "ld_s3_data[111]", "ld_s3_data[112]", "ld_s3_data[113]",
  "ld_s3_data[114]", "ld_s3_data[115]", "ld_s3_data[116]", "ld_s3_data[117]", "ld_s3_data[118]", "ld_s3_data[119]",
  "ld_s3_data[120]", "ld_s3_data[121]", "ld_s3_data[122]", "ld_s3_data[123]", "ld_s3_data[124]", "ld_s3_data[125]",
  "ld_s3_data[126]", "ld_s3_data[127]",
]
reason = "the load ports to the slices are eight lanes wide; with six lanes a slice the two upper lanes' bits are driven low"

[[allow]]
what = "unread_input"
names = [
  "axi_rdata[96]", "axi_rdata[97]", "axi_rdata[98]", "axi_rdata[99]", "axi_rdata[100]", "axi_rdata[101]",
  "axi_rdata[102]", "axi_rdata[103]", "axi_rdata[104]", "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]",
  "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[112]", "axi_rdata[113]",
  "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]",
  "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]",
  "axi_rdata[126]", "axi_rdata[127]", "axi_rdata[224]", "axi_rdata[225]", "axi_rdata[226]", "axi_rdata[227]",
  "axi_rdata[228]", "axi_rdata[229]", "axi_rdata[230]", "axi_rdata[231]", "axi_rdata[232]", "axi_rdata[233]",
  "axi_rdata[234]", "axi_rdata[235]", "axi_rdata[236]", "axi_rdata[237]", "axi_rdata[238]", "axi_rdata[239]",
  "axi_rdata[240]", "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]", "axi_rdata[244]", "axi_rdata[245]",
  "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]", "axi_rdata[250]", "axi_rdata[251]",
  "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]", "axi_rlast",
]
reason = "the read beats carry a slice's six lanes in each 128-bit half; the bits above the lanes and rlast (the core counts its two beats) are not used"

[[allow]]
what = "unread_input"
names = [
  "st_s0_data[96]", "st_s0_data[97]", "st_s0_data[98]", "st_s0_data[99]", "st_s0_data[100]", "st_s0_data[101]",
  "st_s0_data[102]", "st_s0_data[103]", "st_s0_data[104]", "st_s0_data[105]", "st_s0_data[106]", "st_s0_data[107]",
  "st_s0_data[108]", "st_s0_data[109]", "st_s0_data[110]", "st_s0_data[111]", "st_s0_data[112]", "st_s0_data[113]",
  "st_s0_data[114]", "st_s0_data[115]", "st_s0_data[116]", "st_s0_data[117]", "st_s0_data[118]", "st_s0_data[119]",
  "st_s0_data[120]", "st_s0_data[121]", "st_s0_data[122]", "st_s0_data[123]", "st_s0_data[124]", "st_s0_data[125]",
  "st_s0_data[126]", "st_s0_data[127]", "st_s1_data[96]", "st_s1_data[97]", "st_s1_data[98]", "st_s1_data[99]",
  "st_s1_data[100]", "st_s1_data[101]", "st_s1_data[102]", "st_s1_data[103]", "st_s1_data[104]", "st_s1_data[105]",
  "st_s1_data[106]", "st_s1_data[107]", "st_s1_data[108]", "st_s1_data[109]", "st_s1_data[110]", "st_s1_data[111]",
  "st_s1_data[112]", "st_s1_data[113]", "st_s1_data[114]", "st_s1_data[115]", "st_s1_data[116]", "st_s1_data[117]",
  "st_s1_data[118]", "st_s1_data[119]", "st_s1_data[120]", "st_s1_data[121]", "st_s1_data[122]", "st_s1_data[123]",
  "st_s1_data[124]", "st_s1_data[125]", "st_s1_data[126]", "st_s1_data[127]", "st_s2_data[96]", "st_s2_data[97]",
  "st_s2_data[98]", "st_s2_data[99]", "st_s2_data[100]", "st_s2_data[101]", "st_s2_data[102]", "st_s2_data[103]",
  "st_s2_data[104]", "st_s2_data[105]", "st_s2_data[106]", "st_s2_data[107]", "st_s2_data[108]", "st_s2_data[109]",
  "st_s2_data[110]", "st_s2_data[111]", "st_s2_data[112]", "st_s2_data[113]", "st_s2_data[114]", "st_s2_data[115]",
  "st_s2_data[116]", "st_s2_data[117]", "st_s2_data[118]", "st_s2_data[119]", "st_s2_data[120]", "st_s2_data[121]",
  "st_s2_data[122]", "st_s2_data[123]", "st_s2_data[124]", "st_s2_data[125]", "st_s2_data[126]", "st_s2_data[127]",
  "st_s3_data[96]", "st_s3_data[97]", "st_s3_data[98]", "st_s3_data[99]", "st_s3_data[100]", "st_s3_data[101]",
  "st_s3_data[102]", "st_s3_data[103]", "st_s3_data[104]", "st_s3_data[105]", "st_s3_data[106]", "st_s3_data[107]",
  "st_s3_data[108]", "st_s3_data[109]", "st_s3_data[110]", "st_s3_data[111]", "st_s3_data[112]", "st_s3_data[113]",
  "st_s3_data[114]", "st_s3_data[115]", "st_s3_data[116]", "st_s3_data[117]", "st_s3_data[118]", "st_s3_data[119]",
  "st_s3_data[120]", "st_s3_data[121]", "st_s3_data[122]", "st_s3_data[123]", "st_s3_data[124]", "st_s3_data[125]",
  "st_s3_data[126]", "st_s3_data[127]",
]
reason = "the store ports from the slices are eight lanes wide; with six lanes a slice the two upper lanes' bits are not used"

[[allow]]
what = "unread_input"
names = [
  "st_s1_valid", "st_s2_valid", "st_s3_valid", "flag_s0_valid", "flag_s2_valid", "flag_s3_valid",
]
reason = "every slice raises its store and flag valids in the same cycle from the same broadcast move, so control takes store valid from slice 0 and flag valid from slice 1 only"

[[allow]]
what = "unread_input"
names = [
  "test_mode",
]
reason = "part of every partition's test port set; control has no reset synchroniser or other logic that test mode bypasses"

# The control unit bench reads control's own ports, which the top-level bench may not reach:
# among them the rotate control, which a core reset clears and the rotate network reloads at
# every rotate, so that no top-level port shows a bit that the reset left behind.
[[extra_bench]]
top = "control_tb"
files = ["build/eco_b/source/tests/unit/control/control_tb_axi.sv",
  "build/eco_b/source/tests/unit/control/control_tb_slice.sv", "build/eco_b/source/tests/unit/control/control_tb.sv"]
plusargs = ["+unit"]
