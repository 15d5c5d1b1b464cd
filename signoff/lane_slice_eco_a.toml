include = "signoff/lane_slice.limits.toml"

# The patched copy's RTL, bench and cases, named from the project's root (make eco-source ECO=a).
design = "build/eco_a/lane_slice.json"

# Synthesis of the patched copy (make eco-synth ECO=a), and the layout ECO on the slice's final
# database (make eco-layout ECO=a).
[files]
synth = "build/eco_a/build/lane_slice/1_synth.v"
odb = "build/lane_slice_eco_a/6_final.odb"
gds = "build/lane_slice_eco_a/6_final.gds"

# The ECO adds gates and moves loads onto them, and threshold swaps change cells' flavours, so
# logic and netlist change. Placement, the clock tree, ports, pins and outline stay as the slice's
# final database has them.
[frozen]
start = "build/lane_slice/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# From here on, the slice's own settings as its configuration gives them. That configuration also
# sets the design and files, so it can't be included here.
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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.776]
output_ns = [0.0, 0.776]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/lane_slice/func.sdc", "constraints/func_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# the bench builds the whole core, so the other partition's memory needs its model too
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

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
  "st_data[96]", "st_data[97]", "st_data[98]", "st_data[99]", "st_data[100]", "st_data[101]",
  "st_data[102]", "st_data[103]", "st_data[104]", "st_data[105]", "st_data[106]", "st_data[107]",
  "st_data[108]", "st_data[109]", "st_data[110]", "st_data[111]", "st_data[112]", "st_data[113]",
  "st_data[114]", "st_data[115]", "st_data[116]", "st_data[117]", "st_data[118]", "st_data[119]",
  "st_data[120]", "st_data[121]", "st_data[122]", "st_data[123]", "st_data[124]", "st_data[125]",
  "st_data[126]", "st_data[127]",
]
reason = "the store port to control is eight lanes wide; with six lanes a slice the two upper lanes' bits are driven low"

[[allow]]
what = "unread_input"
names = [
  "ld_data[96]", "ld_data[97]", "ld_data[98]", "ld_data[99]", "ld_data[100]", "ld_data[101]",
  "ld_data[102]", "ld_data[103]", "ld_data[104]", "ld_data[105]", "ld_data[106]", "ld_data[107]",
  "ld_data[108]", "ld_data[109]", "ld_data[110]", "ld_data[111]", "ld_data[112]", "ld_data[113]",
  "ld_data[114]", "ld_data[115]", "ld_data[116]", "ld_data[117]", "ld_data[118]", "ld_data[119]",
  "ld_data[120]", "ld_data[121]", "ld_data[122]", "ld_data[123]", "ld_data[124]", "ld_data[125]",
  "ld_data[126]", "ld_data[127]",
]
reason = "the load port from control is eight lanes wide; with six lanes a slice the two upper lanes' bits are not used"

[[allow]]
what = "unread_input"
names = [
  "test_mode",
]
reason = "part of every partition's test port set; the slice has no reset synchroniser or other logic that test mode bypasses"
