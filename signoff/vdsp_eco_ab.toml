include = "signoff/vdsp.limits.toml"
patience = 4

# The top with both ECOs. Its RTL, bench and cases are those of the copy with ECO A and ECO B
# applied (make eco-top-source), and its layout is the top's final layout, whose netlist the ECOs
# do not change, streamed with the ECO layouts' GDS (make eco-top-gds).
design = "build/eco_ab/vdsp.json"

[files]
synth = "build/vdsp/1_synth.v"
odb = "build/vdsp/6_final.odb"
gds = "build/vdsp_eco_ab/6_final.gds"

# Scan ports outside shift see half a core period; in shift every port has half of 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/vdsp/func.sdc", "constraints/func_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# The partitions are the ECO layouts, with their views (make eco-top-views) and their own
# sign-off runs (make eco-signoff ECO=a, then ECO=b), which the levels check reads.
[[macro]]
name = "lane_slice"
lef = "build/lane_slice_eco_a/views/lane_slice.lef"
gds = "build/lane_slice_eco_a/6_final.gds"
lib = { slow = "build/lane_slice_eco_a/views/lane_slice_SS.lib", typical = "build/lane_slice_eco_a/views/lane_slice_TT.lib", fast = "build/lane_slice_eco_a/views/lane_slice_FF.lib" }
report = "build/signoff/lane_slice_eco_a/report.json"

[[macro]]
name = "control"
lef = "build/control_eco_b/views/control.lef"
gds = "build/control_eco_b/6_final.gds"
lib = { slow = "build/control_eco_b/views/control_SS.lib", typical = "build/control_eco_b/views/control_TT.lib", fast = "build/control_eco_b/views/control_FF.lib" }
report = "build/signoff/control_eco_b/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, open while the launching branch's clock is low) where a scan chain passes from one clock branch to another, added at the placement-order stitch"

# The AXI4 fields that the core holds fixed and the read bits that it does not use are tied
# and left open inside control, whose own configuration lists them. At the top they are pins of
# control's view, so the top's structure check finds nothing to list.

# Clock-domain crossings and asynchronous inputs of the top (Architecture, clocks and resets).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring.u_core_flag.stage1", "u_ring.u_core_flag.stage2"]
reason = "the core reset pin asserts the core reset synchronizer and sets the ring's core-in-reset flag at once; both release through their own two stages"

[[crossing]]
scheme = "reset"
from = ["u_control.cfg_in_reset", "u_core_reset.stage2"]
reason = "the ring's core-in-reset flag is held by the synchronized core reset and by control while it is in reset or draining, and released through the flag's two ring_clk stages"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_power_on_reset.stage1", "u_power_on_reset.stage2"]
reason = "power-on reset, asserted asynchronously and released through its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset, asserted asynchronously and released through its two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["pt_rst_n"]
to = ["u_pt_reset.stage1", "u_pt_reset.stage2"]
reason = "pass-through reset, asserted asynchronously and released through its two-stage synchronizer on pt_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring_ack", "ring_req"]
reason = "the ring slave's request to the core and the core's acknowledge, a four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_ack_rdata", "ring_ack_err"]
to = ["u_ring.answer_data", "u_ring.answer_err"]
reason = "the core's response fields, held by the core side until the acknowledge falls and sampled on ring_clk only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["ring_req_addr", "ring_req_wdata", "ring_req_write"]
to = ["cfg_addr", "cfg_wdata", "cfg_write"]
reason = "the ring request's fields, held by the ring slave from before its request rises until the acknowledge; the configuration bridge loads them only on its start, in its idle state with the request through its two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["por_n", "rst_n", "ring_rst_n", "pt_rst_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its reset pin straight through, and the tester holds every reset pin inactive for the whole of a shift, so no reset moves while the shift clocks run; scan_en itself is timed as a synchronous input of clk in shift mode"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_control.scan_in", "u_slice*.scan_in"]
reason = "partition scan inputs: in functional mode scan_en is 0 and no scan flop selects its scan input, so the setup exception of the functional constraints leaves these unclocked; shift mode times them, and scripts/own/scan_in_proof.tcl proves the exception"

[[crossing]]
scheme = "static"
from = [
  "u_control.axi_awlen", "u_control.axi_awsize", "u_control.axi_awburst", "u_control.axi_arlen",
  "u_control.axi_arsize", "u_control.axi_arburst", "u_control.axi_rready", "u_control.axi_bready",
  "u_control.axi_araddr[0]", "u_control.axi_araddr[1]", "u_control.axi_araddr[2]", "u_control.axi_araddr[3]",
  "u_control.axi_araddr[4]", "u_control.axi_araddr[5]", "u_control.axi_awaddr[0]", "u_control.axi_awaddr[1]",
  "u_control.axi_awaddr[2]", "u_control.axi_awaddr[3]", "u_control.axi_awaddr[4]", "u_control.axi_awaddr[5]",
  "u_control.axi_wdata[96]", "u_control.axi_wdata[97]", "u_control.axi_wdata[98]", "u_control.axi_wdata[99]",
  "u_control.axi_wdata[100]", "u_control.axi_wdata[101]", "u_control.axi_wdata[102]",
  "u_control.axi_wdata[103]", "u_control.axi_wdata[104]", "u_control.axi_wdata[105]",
  "u_control.axi_wdata[106]", "u_control.axi_wdata[107]", "u_control.axi_wdata[108]",
  "u_control.axi_wdata[109]", "u_control.axi_wdata[110]", "u_control.axi_wdata[111]",
  "u_control.axi_wdata[112]", "u_control.axi_wdata[113]", "u_control.axi_wdata[114]",
  "u_control.axi_wdata[115]", "u_control.axi_wdata[116]", "u_control.axi_wdata[117]",
  "u_control.axi_wdata[118]", "u_control.axi_wdata[119]", "u_control.axi_wdata[120]",
  "u_control.axi_wdata[121]", "u_control.axi_wdata[122]", "u_control.axi_wdata[123]",
  "u_control.axi_wdata[124]", "u_control.axi_wdata[125]", "u_control.axi_wdata[126]",
  "u_control.axi_wdata[127]", "u_control.axi_wdata[224]", "u_control.axi_wdata[225]",
  "u_control.axi_wdata[226]", "u_control.axi_wdata[227]", "u_control.axi_wdata[228]",
  "u_control.axi_wdata[229]", "u_control.axi_wdata[230]", "u_control.axi_wdata[231]",
  "u_control.axi_wdata[232]", "u_control.axi_wdata[233]", "u_control.axi_wdata[234]",
  "u_control.axi_wdata[235]", "u_control.axi_wdata[236]", "u_control.axi_wdata[237]",
  "u_control.axi_wdata[238]", "u_control.axi_wdata[239]", "u_control.axi_wdata[240]",
  "u_control.axi_wdata[241]", "u_control.axi_wdata[242]", "u_control.axi_wdata[243]",
  "u_control.axi_wdata[244]", "u_control.axi_wdata[245]", "u_control.axi_wdata[246]",
  "u_control.axi_wdata[247]", "u_control.axi_wdata[248]", "u_control.axi_wdata[249]",
  "u_control.axi_wdata[250]", "u_control.axi_wdata[251]", "u_control.axi_wdata[252]",
  "u_control.axi_wdata[253]", "u_control.axi_wdata[254]", "u_control.axi_wdata[255]",
]
reason = "AXI4 outputs that control ties to constants (burst length, size and type, address bits 5:0, the ready outputs and the write data bits above the lanes); control's view gives them a constant function and no timing arc"
