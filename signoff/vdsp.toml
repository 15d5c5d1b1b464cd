include = "signoff/vdsp.limits.toml"
design = "design.json"
patience = 4

# where the partitions' views are read from; an early run before they exist points elsewhere
[vars]
views = "build"

[files]
synth = "build/vdsp/1_synth.v"
odb = "build/vdsp/6_final.odb"
gds = "build/vdsp/6_final.gds"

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

[[macro]]
name = "lane_slice"
lef = "$views/lane_slice/views/lane_slice.lef"
gds = "build/lane_slice/6_final.gds"
lib = { slow = "$views/lane_slice/views/lane_slice_SS.lib", typical = "$views/lane_slice/views/lane_slice_TT.lib", fast = "$views/lane_slice/views/lane_slice_FF.lib" }

[[macro]]
name = "control"
lef = "$views/control/views/control.lef"
gds = "build/control/6_final.gds"
lib = { slow = "$views/control/views/control_SS.lib", typical = "$views/control/views/control_TT.lib", fast = "$views/control/views/control_FF.lib" }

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
scheme = "other"
from = ["ring_req_addr", "ring_req_wdata", "ring_req_write"]
to = ["cfg_addr", "cfg_wdata", "cfg_write"]
reason = "the ring request's fields, held by the ring slave from before its request rises until the acknowledge, into control's configuration port, which samples them only once the bridge has seen the synchronized request; the qualifying enable lies inside control's view, where this check does not look, and the bench's configuration tests cover the handshake"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_control.scan_in", "u_slice*.scan_in"]
reason = "partition scan inputs: in functional mode scan_en is 0 and no scan flop selects its scan input, so the setup exception of the functional constraints leaves these unclocked; shift mode times them, and scripts/own/scan_in_proof.tcl proves the exception"

[[crossing]]
scheme = "static"
from = [
  "u_control.axi_awlen", "u_control.axi_awsize", "u_control.axi_awburst", "u_control.axi_awaddr",
  "u_control.axi_arlen", "u_control.axi_arsize", "u_control.axi_arburst", "u_control.axi_araddr",
  "u_control.axi_wdata", "u_control.axi_rready", "u_control.axi_bready",
]
reason = "AXI4 outputs that control ties to constants (burst length, size and type, the aligned address bits, the ready outputs and the write bits above the lanes); control's view gives them a constant function and no timing arc"
