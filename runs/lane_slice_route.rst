Lane slice clock tree and routing, first pass
=============================================

``make route LEVEL=lane_slice`` took the six-lane slice from placement through the clock
tree, global route and detailed route. The floorplan was the one of ``c9c65c4``, with the
core sized for 12% growth (die 128.1 x 150.9 um) and the SRAM stacks on M4 tracks. Figures
are at SS for setup and FF for hold, with 5% OCV and 35 ps of setup uncertainty. The clock
tree and global route stages estimate wires. The detailed route stage uses extracted
parasitics.

.. list-table:: First pass
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - SLVT (%)
     - Skew SS (ps)
     - Insertion SS (ps)
   * - Clock tree and repair
     - 0.6
     - 0.0
     - 3.5
     - 45,708
     - 46.4
     - 10.2
     - 40.2
     - 357.5
   * - Global route and repair
     - -7.8
     - -0.04
     - 6.1
     - 46,182
     - 46.7
     - 11.0
     - 37.7
     -
   * - Detailed route, extracted
     - -40.0
     - -2.40
     - -4.4
     - 46,182
     - 46.7
     - 11.0
     - 36.8
     - 338.3

Global route had no overflow. The SRAM clock pins, hung on the register tree after the
build, arrive 13 ps before the registers at SS and 8 ps before at FF.

Detailed route
--------------

The router ended its 64 passes with two markers, both M4 spacing between a pin wire and the
obstruction of the SRAM below it in the same stack::

   violation type: Metal Spacing
     srcs: inst:u_bank_a.u_low.u_ram net:u_bank_b.u_low.read_data\[0\]
     bbox = (17.7760, 74.4000) - (17.8000, 74.4480) on Layer M4

The two SRAMs of a stack were abutted, so the upper one's lowest pin lies 0.048 um from the
lower one's M4 obstruction, which as wide metal needs 0.072 um. The floorplan now leaves one
pin pitch (six M4 tracks) between them, and the slice is being routed again.

The extracted setup slack fell from -7.8 ps at global route to -40.0 ps. The worst paths
start at the move bundle's source registers and end at the flag, rotate and store output
registers (``move_src[7]`` to ``flag_data[11]``, ``move_src[21]`` to ``rot_out_data[20]``),
whose wires cross the lanes. The worst hold paths are the rotate inputs (-4.4 ps at
``rot_in_data[0]``), whose budget assumes the top's arrival. A repair stage on the routed
database (``5_4_repair``) has been added for both.

Not checked
-----------

No GDS, views or sign-off run came from this pass, because the detailed route stage stops
on any marker.

Second pass
-----------

With the gap between the stacked SRAMs, the slice placed at -3.8 ps and 44.8% (43,342
cells). It was stopped in global route when control was resized, which reshapes the slice.

Third pass: reshaped slice
--------------------------

Control is now sized by its horizontal tracks (48.2 um tall), so the slice is reshaped to
135.5 x 141.2 um to keep the top at 2.5 to 1. The RTL also captures the load data every cycle
instead of behind a clock gate on ``ld_valid``.

.. list-table:: Third pass
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
   * - Placement
     - -4.1
     - -0.03
     - 0.0
     - 42,568
     - 44.8
     -
   * - Clock tree and repair
     - -21.1
     - -0.95
     - -6.0
     - 45,405
     - 46.5
     - 52.1

The tree balancing now inserts one delay buffer for each 25 ps of a leaf's gap in one pass.
Its first run left chains of up to eight buffers that the legalizer scattered over several
microns around their leaf, and once globally routed the hops took 20 to 39 ps instead of 10
to 14 at FF. The capture clock of some scan shift paths then came 50 ps late::

   clkbuf_balance14166/Y ... clkbuf_balance14599/Y   (8 hops)   291.7 move_dst[13]/CLK
   load_data[47]/QN -> move_dst[13]/SI                            -51.2 slack (VIOLATED)

Each pass is now legalized before the next one measures the tree, and the same path is at
-7.1 ps before the global route's hold repair.

The global route's repair then stopped on a root clock net::

   [ERROR GRT-0183] Net clknet_0__40544_: heap underflow during 3D maze routing.

The stage now takes the tree's non-default rules off its nets before routing. With the 30 ps
setup margin for extraction, the repair took 3,674 endpoints from -130.9 to +7.0 ps against
the margin, with 809 buffers and 2,033 resized cells, and 1,162 hold buffers for a 16 ps hold
margin. The incremental route after that repair was still in its maze passes 30 minutes
later, and again with the block's own 6 ps hold margin (40 hold buffers), so the stage now
routes every net again after the repair. That route took 10 minutes without overflow.

.. list-table:: Third pass, global route
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - SLVT (%)
   * - Global route, repair and full route
     - -30.1
     - -0.69
     - -0.6
     - 46,357
     - 47.1
     - 13.0

The repair's estimate and the full route after it disagree by about 37 ps on the worst paths,
which start at the move bundle's source registers (``move_src[23]`` into the register file and
``rot_out_data[53]``). Detailed route and the repair on its extracted wires come next.

The third pass was stopped in its detailed route's second iteration (5,243 markers at 90%)
when control's floorplan changed.

Fourth pass: slice reshaped for the upright control memories
------------------------------------------------------------

Control's instruction memories must stand upright (``control_route``, run 10), which makes
control 90.7 um tall. To keep the top at 2.5 to 1 the slice is reshaped to 152.3 x 125.8 um,
with the same area, and placed again from its floorplan.

.. list-table:: Fourth pass (commit ``8b365e7``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
   * - Placement
     - -6.5
     - -6.5
     - -0.4
     - 42,619
     - 44.7
     -
   * - Clock tree and repair
     - -12.4
     - -7.0
     - -4.6
     - 45,800
     - 46.6
     - 57.5

The tree took 537 delay buffers. Its worst path runs from ``move_src[39]`` to a clock gate's
enable.

The first global route had no overflow, but the full route after the repair still had 17
gcells one track over after 50 more iterations, all between x = 114 and 128 um and y = 119
and 125 um, at the control port window on the north edge, where the repair's buffers on
``ld_data`` and ``mv_xs_data`` crowd the pins::

   M4   414582   90460   21.82%   1 /  0 /  7
   Total                           3 /  2 / 17
   [ERROR GRT-0116] Global routing finished with congestion.

The stage stopped without a database. Up to 50 such gcells are now left to the detailed
router, and the stage was run again.

Its detailed route went from 19,339 markers after the first iteration to 6,123, 5,263, 1,433
and 1,007 after the next four (23, 20, 14, 11 and 6 minutes at eight threads), 53 after the
14th, 8 from the 21st and 6 from the 27th to the 38th, in the router's stubborn-tile passes
(up to 14 minutes each beside control's detailed route), when the run was stopped. The stage
must be run again from its global route, and the six markers likely need a fix of their own.

Fifth pass: detailed route and repair on the routed wires
---------------------------------------------------------

The fourth pass's global route was routed in detail again, beside control's detailed route,
with the first route stopped after 32 iterations. It ran as before, 8 markers from the 21st
iteration and 6 from the 27th, and ended with 6 after 205 minutes. All six lie at the control
port window on M3, between a signal wire and a supply rail::

   violation type: Short
   	srcs: net:_03557_ net:VSS
   	bbox = (123.0840, 119.8630) - (123.0850, 119.8970) on Layer M3

The repair stage now routes those six nets afresh along with the nets that the repair touches.
On the extracted wires the slice read -51.2 ps of setup and -11.7 ps of hold, 34 and 2 ps worse
than at global route, and its skew at SS rose from 57.5 ps after the tree to 151.8 ps.

.. list-table:: Fifth pass (commits ``dae6a2e`` to ``8c3f30b``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Markers
   * - Global route (fourth pass)
     - -17.6
     - -17.6
     - -9.6
     - 46,479
     -
   * - Detailed route, extracted
     - -51.2
     - -51.2
     - -11.7
     - 46,479
     - 6
   * - Repair on the extracted wires
     - -33.1
     - -32.3
     - +3.6
     - 46,677
     - 340

The repair resized 65 cells (41 by Vt) and added 123 hold buffers, which took its estimate to
+0.0 ps before rerouting. Locked around legalization, 255 cells were new, resized or moved,
and 1,714 nets were routed again (589 touched, 1,119 beside them, and the six of the markers).
That route started at 8,969 markers and fell only to 340 in the 13 iterations it was given,
about as slowly as the first route at the same stage (699 after its seventh). The repair's
route needs the first route's count of iterations here, or a smaller reroute, and the repair
on routed wires still lacks buffering, which the last 33 ps need.

Fill, GDS and views were then written from the repaired database (the final figures equal the
repair's, -33.1 ps), and the slice's first whole sign-off run had just started at this commit.

Sixth pass: the same stages on a new machine
--------------------------------------------

The build folder did not survive a change of machine, so every stage ran again from the
committed scripts, at the same thread counts (eight for the slice). Placement, the clock tree
and the global route came out exactly as in the fourth pass (-6.5, -12.4 and -17.6 ps, 42,619,
45,800 and 46,479 cells, the same 17 gcells over at the control port window), which shows that
the flow repeats at a fixed thread count. Commit ``d75bd90`` then changed the clock tree stage
for control; its new step splits no leaf on the slice (the widest leaf spans 60.5 um against
the 64 um threshold), so the slice's databases stand for that commit too.

The clock skew at SS reads 35.4 ps right after the balancing, 57.5 ps after the tree's repair,
131.4 ps on the global route and 151.8 ps on the extracted detailed route (fifth pass). The
global route's database, timed on the placement estimate, reads 71.0 ps, so 14 ps of the rise
comes from the repair's legalization moving registers, and 60 ps from the clock nets' global
routes. Against the placement estimate every leaf is 10 to 38 ps later on the global routes,
and one 87 ps later (``clkbuf_leaf_22_clk``, 398 against 485 ps). Its nets' guides show why::

   NET clknet_leaf_22_clk pins 26 hpwl 9.0 guides 73 len~58.1 layers M1 21 M2 35 M3 17
   NET clk_balance13948 pins 2 hpwl 12.7 guides 57 len~91.7 layers M1 2 M2 2 M3 2 M4 32 M5 17 M6 2

The leaf net runs on M1 to M3 only, and a two-pin net of the delay chain above it takes seven
times its box, around the congested port window. The balancing measures the tree on the
placement estimate, which sees neither. The next pass balances the tree again on its global
routes, and fixes the registers with the tree as on control (``control_route``, run 13).

The detailed route now stops after 22 iterations (the fifth pass's first route reached 8
markers by its 21st iteration and only repeated its stubborn tiles after that), and the repair
stage repairs slew and capacitance on the extracted wires, leaves the wires of Vt-swapped
cells alone (the kit draws a cell's three flavours alike but for the implant), and gives its
reroute 22 iterations.

The sixth pass's detailed route followed the fifth pass's to the marker (15,749 after the first
iteration, 699 after the seventh, 53 after the 17th), and was stopped in its 18th iteration
to make room for the seventh pass, which builds the tree with the registers fixed and balances
it again on its global routes.

Seventh pass: registers fixed with the tree
-------------------------------------------

With the registers and clock cells fixed in place after the balancing (commit ``6f54c98``),
the slice's tree and its repair came out at +1.4 ps of setup (+1.9 ps between registers),
+6.0 ps of hold and 35.4 ps of skew at SS (30.3 ps at FF), against -12.4 ps, -4.6 ps and
57.5 ps with the registers free, for the same 45,800 cells.

The global route stage with the tree balanced again on its global routes (commit ``5f8a632``)
stopped in the balancing's third pass: the incremental route after the second pass ended
congested at the control port window, and left no routes to time::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   balance: pass 2 to 410.2 ps, 61 delay buffers
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

That balancing was taken out again (commit ``2c0e7a5``, see ``control_route``, run 13), and
the global route stage was run once more on the same tree.

The global route stage on the seventh pass's tree, without the balancing on global routes,
ended with no overflow for the first time on this floorplan (the fourth to sixth passes left 17
gcells over at the control port window), and with positive setup and hold:

.. list-table:: Global route, sixth and seventh passes (commits ``c67ae3a`` and ``2c0e7a5``)
   :header-rows: 1

   * - Pass
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS / FF (ps)
     - Overflow
   * - Sixth, registers free
     - -17.6
     - -9.6
     - 46,479
     - 47.0
     - 131.4 / 71.3
     - 17
   * - Seventh, registers fixed with the tree
     - +11.5
     - +1.7
     - 46,737
     - 47.2
     - 51.8 / 45.4
     - 0

With the registers where the tree was built for them, the leaves keep their wires through
the repairs' legalization: the global route's repair found 174 hold endpoints and inserted 201
hold buffers. The seventh pass's detailed route had not started at this commit.

The seventh pass's detailed route was started at the end of the stop, beside control's repair,
and ended its first iteration with 15,208 markers (15,749 on the sixth pass); it did not end
before the stop.

The seventh pass's detailed route was run again from its global route (eight threads, beside
control's run 15). It took 127 minutes and stopped after its 22 iterations with 25 markers
(15,208 after the first iteration, 221 after the tenth). On the extracted wires the slice reads
far better than the fifth pass:

.. list-table:: Detailed route, fifth and seventh passes, extracted
   :header-rows: 1

   * - Pass
     - WNS (ps)
     - Hold (ps)
     - Skew SS / FF (ps)
     - Markers
   * - Fifth
     - -51.2
     - -
     - 151.8 / -
     - 6
   * - Seventh (commit ``3b20916``)
     - -19.0
     - -7.0
     - 57.5 / 44.4
     - 25

The worst setup paths run from the move immediate registers into the scratchpad SRAMs'
inputs (``move_imm[1]`` to ``u_bank_b.u_low.u_ram``, -19.0 ps), and the worst hold from
``scan_in[7]`` into ``spa_result[21]`` (-7.0 ps). The repair on these wires (81 hold buffers,
19 repair buffers, 109 new, resized or moved cells) took the wires off 864 nets and the 19 nets
of the markers, and its detailed route then stopped after seven minutes::

   [ERROR DRT-1231] Pin g_lane\[4\].u_fma.u_accumulate.accumulator\[0\]\[3\]$_DFFE_PP_/SE does not have access point

The repair's route now takes the wires off every net of such a cell and of its row
neighbours and routes again (``detailed_route_retry`` in ``flow/common/reroute.tcl``), and the
repair was started again.

The retry routed past that pin, then stopped on another (``u_lrb.entries[2][75]``, its scan
input), and its third attempt began at 11,603 markers, against 6,512 at the end of the second
attempt's first iteration. Nine iterations later 6,841 were left, falling by about 20 an
iteration (the fifth pass's repair route fell from 8,969 to 340 in 13), so the run was stopped.
The router keeps its own copy of the design within a session, so a retry there does not start
from the database alone. Both stops, and control's (below), were on scan pins of unchanged
registers beside the repair's cells, so the retry was taken out again, and the repair now
legalizes its new and resized cells a site clear of every other cell (commit ``32cd5dc``), so
that no unchanged cell gets a new neighbour. The repair was started again on both partitions.

With the new cells a site clear of the rest, the slice's repair route stopped again, seven
minutes in, at the same scan enable. Its cell stands where the first route left it, no cell
within a micron of it is new, resized or moved, and its scan enable's net was not touched by
the repair and kept its wires (a scratch session through the repair's legalization and
unrouting, ``DIAG`` lines)::

   DIAG flop SDFHx1_ASAP7_75t_L MX 122472 43470 123822 43740 before: SDFHx1_ASAP7_75t {122472 43470} MX
   DIAG SE net net13452 wire _807bcc3f80550000_p_odb__dbWire touched? 0

So the router meets the pin when it rips up that net's old wires in a marker's tile, and the
pin's access is then blocked by other nets' old wires, not by a new cell: the first retry,
which took the wires off the 35 nets around it, did route that pin. The retry must start a new
session from the unrouted database, which the next pass writes.

Control's repair route, with the same padding, stopped again at its scan enable too
(``u_load.return_data[176]``, in its second iteration), so the padding was taken out again,
and the repair stage is as it was at the start of this pass.

The repair stage now writes ``5_4_unrouted.odb`` before its detailed route, and a stop on a pin
without an access point names the pin's cell in ``5_4_stopped.txt``. make then runs
``flow/common/route_retry.tcl`` in a new session from that database, with the wires off around
every named cell, up to four times while each attempt names a new cell (commit ``77ffcb6``).
On the slice the first attempt stopped at the same scan enable after 17 minutes, and the retry
session read the 429,293 route guides from the database, took the wires off 35 nets around the
register and routed past it: its first iteration ended with 4,302 markers (6,512 in the
retry within one session, 8,969 on the fifth pass's repair). Its later iterations, and control's
repair, had not ended at this commit.

That retry stopped in its second iteration at another register's scan input::

   [ERROR DRT-1231] Pin u_lrb.entries\[2\]\[75\]$_DFFE_PP_/SI does not have access point

and named its cell, and the second retry, with the wires off 35 nets around the first register
and 76 around the second, routed on to the end of its 22 iterations (121 minutes at eight
threads). The router's source shows where the stop comes from: a worker that finds an old
wire ending on a pin inside its tile takes that pin in, and stops if none of the pin's access
points, as this session's pin access computes them, lies inside the tile. A new session
computes the access points afresh, so an old wire may end where no access point now stands.
Taking the wires off around the pin's cell removes the old ends.

.. list-table:: Repair on the routed wires, second retry (commit ``846fa05``)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 3
     - 7
     - 13
     - 17
     - 22
   * - Markers
     - 5,093
     - 900
     - 419
     - 266
     - 67
     - 39
     - 17

The 17 markers left (10 metal spacing, 7 shorts, mostly signal wires against the supply rails
on M3) all lie between x = 110 and 121 um and y = 117 and 122 um, at the control port window
on the north edge, where the fourth and fifth passes also left theirs.

On the extracted wires the repaired slice reads -33.1 ps of setup (-646.5 ps in all) and
+4.9 ps of hold at FF, with skew 57.7 ps at SS and 44.0 ps at FF, for 46,843 cells: hold is
met, but setup is 14 ps worse than on the detailed route before the repair (-19.0 ps). Every
one of the worst paths runs from ``move_imm[0]`` through the move decode into the scratchpad
SRAMs' controls and the flag registers: the 1,700 nets routed again around the repair's cells
took longer detours than their first routes. The threshold-swap stage on the routed database
(``flow/common/eco.tcl``, commits ``9fa68f3`` and ``60851d0``) runs next, before fill, GDS and views.

The threshold-swap stage, in its first version (the resizer's own move), took the slice to
+15.1 ps with 28 swaps, but the resizer's timing updates took the wires off 70 nets (46,951
nets with wires after, 47,021 before), which the stage's own check then stopped on; see
``control_route`` for the cause. With the stage's own swaps (commit ``60851d0``), four paths and
51 swaps took the slice from -33.1 ps to +18.3 ps at SS (every worst path shares the
``move_imm`` decode's buffer tree), with hold unchanged at +4.9 ps at FF, SLVT 12.86% of cells,
and every net's wires kept. Fill, GDS, views and the slice's whole sign-off run followed.

The slice's first whole sign-off run on that layout found LVS shorts at three of the 17 route
markers at the control port window (``VSS`` to ``_01284_``, ``_03558_`` and ``_03562_``;
``net13312`` to ``net15739``; ``net15176`` to ``net16196``), and setup at SS missed at three
inputs by up to 6.4 ps (``mv_dst[11]`` into ``move_dst[11]``, through five hold buffers), where
the flow read more than +18 ps. The flow's routed stages read their constraints before the
extraction, so the register at which the port budgets sit was chosen on a clock tree without
wires: sign-off's register (``c_magnitude[17]`` of lane 0) sits at 381.7 ps at SS, while the
flow's mean register arrival is 351.9 ps. The run was stopped after its slack check, with
placement, equivalence, grid, crossings, bench, electrical, parasitics, corners and power
passing up to then. The ECO and final stages now read the extraction first (commit
``d5040e0``).

With the budgets placed on the extracted tree, the slice's ECO stage took 72 paths and 127
swaps, 10 of them taken back for hold: +18.3 ps between registers and hold +3.6 ps at FF, SLVT
13.02% of cells. Its worst paths, -3.4 ps, run from ``scan_en`` into the scan enables of the
rotate output registers, which only the flow times at the core clock (sign-off's functional mode
holds ``scan_en`` at 0, and its shift mode times it at 10 ns); 18 such endpoints have no cell
left to swap, and the stage spent part of its swaps on them.

Whole sign-off run on the final layout
--------------------------------------

``signoff run signoff/lane_slice.toml -j 5 --record`` on the final layout after the ECO stage of
commit ``d5040e0``::

   SIGNOFF FAIL lane_slice (not signed off): 25 passed; failed: routing, lvs

Slack passed in both modes (setup +17.1 ps at SS, hold +3.6 ps at FF, 18,396 timed endpoints),
and so did structure, equivalence, electrical, clocks, DRC, IR drop, the grid, bench, gate-level
simulation, coverage and mutants. Routing failed on the 17 route markers at the control port
window (10 metal spacing on M3, 7 shorts on M2 and M3, for example ``VDD`` and ``load_data[68]``
at 110.2, 118.5 um, and ``VSS`` and ``_01284_`` at 118.8, 119.3 um), and LVS on three shorts
among them. Both now stand in ``signoff/pending`` as ``lane_slice:routing`` and
``lane_slice:lvs``; their fix is a wider port window or its pins spread in the floorplan, which
reruns every stage after it.

Clearing the markers at the supply via stacks
---------------------------------------------

Every one of the 17 markers is a signal wire on M2 or M3 that ends within a nanometre of a
supply shape, and every such shape is part of a via stack from the M2 rails up to the M5
straps (read in a scratch session from the markers' boxes and the supply nets' special wires).
Each stack leaves a 0.09 x 0.034 um pad on M3 at its rail, which blocks the M3 tracks on both
sides of it; where the port window's pins crowd the rows below it, the router found no way
round those pads in 22 iterations. The rails beside them are fed by the stacks along the
same straps on either side.

A stage after the repair (``5_4_clear``, ``flow/common/clear.tcl``, commit ``62b6acd``) takes
out every M2-to-M5 supply via stack that a signal-to-supply marker touches on M2 to M4, takes
the wires off the markers' nets, and routes them again incrementally, up to the repair's
iteration count, then extracts the result for the ECO stage. Without markers it passes the
repair's database and extraction on unchanged, as on control.

On the seventh pass it took out 53 via and pad shapes at 14 marker points and routed the
markers' nets to zero markers in 12 iterations (239, 66, 76, 55, 51, 50, 50, 11, 6, 6, 6 and 0;
74 minutes at four threads). The extracted figures equal the repair's (-33.1 ps, most of it
from ``scan_en``; hold +4.9 ps at FF).

The ECO stage now judges setup under the functional mode's case analysis (``scan_en`` and
``test_mode`` at 0, as sign-off's functional mode holds them), so it spends no swap on the scan
enables. On the cleared slice it took 9 paths and 89 swaps: +17.3 ps at SS, hold +4.9 ps at FF,
no cell slowed for hold. The final layout reads +18.3 ps between registers and -3.5 ps from
``scan_en``, which only the flow times at the core clock; 46,843 cells, SLVT 12.94% of cells,
skew 57.7 ps at SS and 44.0 ps at FF.

Whole sign-off run after the clear stage
----------------------------------------

``signoff run signoff/lane_slice.toml -j 3 --record`` on that final layout (commit ``62b6acd``
databases)::

   SIGNOFF FAIL lane_slice (not signed off)

Routing and LVS now pass, with every other check: setup +17.05 ps at SS and hold +4.9 ps at
FF in both modes. The run failed only because the pending rows ``lane_slice:routing`` and
``lane_slice:lvs`` had nothing left to cover, so both rows were removed. A run with those rows
out had not ended when that machine was replaced; the next section rebuilds the slice.

Eighth pass: rebuilt on a new machine
-------------------------------------

The machine was replaced with the build folder empty, and the slice was built again from the
committed scripts beside control (``make LEVEL=lane_slice route THREADS=8``, commit
``865880f``; the clear stage at four threads). Every stage up to the ECO repeated the seventh
pass's figures exactly: the detailed route left 25 markers, the repair's first session and its
first retry stopped on pins without an access point and the second retry routed with 17
markers, and the clear stage took out the same 53 via and pad shapes at 14 marker points and
routed them to none in 12 iterations.

.. list-table:: Eighth pass (extracted from the detailed route on)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Markers
     - Minutes
   * - Placement
     - -6.5
     -
     - -0.4
     -
     - 3.8
   * - Clock tree and repair
     - +1.4
     -
     - +6.0
     -
     - 7.3
   * - Global route and repair
     - +11.5
     -
     - +1.7
     -
     - 18.4
   * - Detailed route
     - -19.0
     - -19.0
     - -7.0
     - 25
     - 69.5
   * - Repair on the routed wires, after two retries
     - -33.1
     - -33.1
     - +4.9
     - 17
     - 8.0, 8.0, then 50.8
   * - Clear stage
     - -33.1
     - -33.1
     - +4.9
     - 0
     - 32.3
   * - ECO (threshold swaps, hold by slower flavours)
     - -3.5
     - +18.3
     - +6.1
     - 0
     - 1.5

The stages took about half the seventh pass's time on the faster machine (detailed route 69.5
minutes against 127, clear stage 32.3 against 74). The ECO stage, now with a hold floor of
6.0 ps and the slew guard (``control_route`` run 16), took 9 setup paths and 89 SLVT swaps and
slowed 18 cells for hold, with no slew miss before or after: +18.3 ps between registers at SS,
hold +6.1 ps at FF, -3.5 ps from ``scan_en``, which only the flow times; 46,843 cells, SLVT
12.93% of cells, utilization 47.22%, skew 57.7 ps at SS and 44.0 ps at FF. Fill, GDS and the
views (abstract, and Liberty at SS, TT and FF, each in a session of its own) followed.

Whole sign-off run on the eighth pass
-------------------------------------

``signoff run signoff/lane_slice.toml -j 8 --record`` on that final layout (databases of
commit ``453daa5``, recorded)::

   SIGNOFF PASS lane_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +17.05 ps at SS and hold +6.10 ps at FF over 18,396 timed endpoints, 27.94 mW; routing
and LVS pass with every other check, DRC, electrical, equivalence, gate-level simulation,
coverage and mutants among them.

Eighth pass rebuilt on another machine
--------------------------------------

The machine was replaced again with the build folder empty. ``make LEVEL=lane_slice route
THREADS=8`` (commit ``78bc0b7`` scripts, whose slice stages equal ``453daa5``'s), beside
control's rebuild, repeated the eighth pass at every stage: 25 markers after the detailed
route, two retries of the repair to 17 markers, the clear stage's 53 shapes at 14 points
and none left, +18.3 ps between registers and hold +6.1 ps after the ECO stage, 46,843
cells. ``signoff run signoff/lane_slice.toml -j 3 --record`` on that final layout (commit
``0ad32fe``)::

   SIGNOFF PASS lane_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +17.05 ps at SS and hold +6.10 ps at FF over 18,396 endpoints, as the eighth pass's.

Ninth pass: the shared read port and bank opcode mends, and a driver for every output
-------------------------------------------------------------------------------------

Two RTL changes after the freeze (a lower move that does nothing no longer names the shared
vector read port's register, and a bank trigger accesses its bank only for op 0 and 1) and a
flow change for the top's LVS called for a new pass from synthesis. The fifth top build's LVS
had found output pins of the slice joined inside it: synthesis tied st_data[96] to st_data[127]
to one TIELO cell. The legalize stage now moves every further port of a shared net onto a net
of its own. Three attempts were needed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Driver of a moved port
     - Result
   * - 1
     - BUFx2 from the shared net, inserted after the placement's parasitics were estimated
     - EST-0104 (inconsistent parasitics state) in legalize: the move now comes first
   * - 2
     - BUFx2 from the shared net
     - 76 buffer inputs over the slew limit after the detailed route (548 ps at SS), all on
       the one tie net, which now spanned the slice's width
   * - 3
     - a TIELO of its own at the port (31 ports)
     - routed; sign-off's structure check then found two tie cells on st_data[96], because
       the shared net kept the name of the port that had moved, and the netlist joined the
       two by name. The final stage now renames such a net (``st_data_96_shared``).

A shell fault of the make rule came to light on the way: the repair's retry loop ended in
``exit 1`` outside its alternative, so a repair whose first route succeeded failed and make
deleted its database. Control met it first; the rule is mended.

Stages of the third attempt (commit ``6cf4501`` scripts, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - 4_3_place
     - -7.4
     - -0.4
     - 43,093
   * - 5_2_grt
     - -15.6
     - -1.6
     - 46,501
   * - 5_3_drt
     - -49.2
     - -0.3
     - 46,501
   * - 5_4_repair (two retries, no marker left)
     - -8.0
     - +6.1
     - 46,539
   * - 5_5_eco (73 SLVT swaps)
     - +2.8 (+15.8 between registers)
     - +6.1
     - 46,539
   * - 6_final
     - +3.1 (+15.8 between registers)
     - +6.1
     - 46,539

The worst path of the flow's own constraints runs from ``scan_en`` at the core clock. SLVT is
13.33% of cells, utilization 46.87%, skew 40.7 ps at SS and 29.1 ps at FF.

The ECO stage began and ended with 59 pins over the 320 ps slew limit, every one on the
``scan_en`` branch ``net13780`` in the register file: one BUFx24 at (95.96, 74.79) um drives 89
scan enables within about 15 um, but the repair's second retry, which took the wires off 42 nets
around ``u_regfile.registers[2][25]``, routed that net as a chain of 248 segments with 7.6 kohm
in all, and its far pins see 358 ps of slew at SS behind 119 ps of wire delay. The repair's
``repair_design`` ran on the extraction from before that retry, and the ECO stage swaps flavours
only, so nothing mended it.

Sign-off on the ninth pass
--------------------------

``signoff run signoff/lane_slice.toml -j 4`` on that final layout (commit ``6cf4501``), with
``scan_en`` now timed in the shift mode::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 54 pins over; worst u_regfile.registers[6][64]$_DFFE_PP_/SE 0.3638 ns (at most 0.32)
           fail slew/func/FF: 40 pins over; worst u_regfile.registers[6][64]$_DFFE_PP_/SE 0.3919 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

Lock, design, size, structure, placement, grid, LVS, equivalence, parasitics, slack and
corners pass, slack in both modes with ``scan_en`` timed at the shift clock. The slew misses
are the ``scan_en`` branch above.

Tenth pass: slew stage on the routed wires
------------------------------------------

A stage between the clear stage and the ECO stage (``5_4_slew``, ``flow/common/slew.tcl``,
commit ``82889d3``) judges slew on the extraction, 20 ps inside the 320 ps limit. A net near the
limit first takes its driver's SLVT flavour, and a net still near it is split under one BUFx4f
for each group of up to 16 loads, grouped by place. The new buffers are legalized with every
other cell locked, and the changed nets, their row neighbours' nets and the nets of the standard
cells around every cell on a changed net are routed again. The first stages of the ninth pass
stand as they were.

An experiment with ``repair_design`` on the extraction, before the stage was written, inserted
53 buffers in 30 nets and left 40 pins over the limit: its estimate of the branch is a Steiner
tree, not the routed chain. Three tries of the stage failed before the one kept:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Change that followed
   * - 1
     - DRT-1231 on ``u_regfile.registers[6][90]/SE``, a moved scan enable pin
     - the wires off around every cell on a changed net, and a retry in a new session
   * - 2
     - routed clean; 66 pins over the limit behind the two buffers that split the tie net
       ``st_data[96]`` (64 memory write-data pins), which a tie cell had driven with no slew
     - no split or swap of a tie-driven net; memories keep their nets
   * - 3
     - routed clean; ``st_data[100]``, the constant output port on that tie net, at 450 ps
     - ports left out of the stage's list: the design-wide limit that sets the margin reaches
       ports, which neither the kit's limits nor sign-off judge

The kept try (25.6 minutes at 8 threads; the stage's second round, added for control, does not
run here, and the stage run again with it in place gave the same netlist and DEF byte for
byte)::

   slew: 59 pins over 320.0 ps, 147 within 20.0 ps of it
   slew: 12 drivers swapped to SLVT, 78 pins still within the margin
   slew: net13780 split, 89 loads
   slew: _35422_ split, 8 loads
   slew: net13796 split, 55 loads
   slew: 11 buffers on 3 nets, wires taken off 14 changed nets and 76 neighbours' nets
   slew: wires taken off 1918 nets around 166 cells on changed nets
   slew: no pin over 320.0 ps at SS or FF

.. list-table::
   :header-rows: 1

   * - Final layout
     - Ninth pass
     - Tenth pass
   * - Setup between registers at SS (ps)
     - +15.8
     - +15.8
   * - Hold at FF (ps)
     - +6.1
     - +6.0
   * - Pins over the slew limit, flow's extraction
     - 59
     - 0
   * - Route markers
     - 0
     - 0
   * - Cells
     - 46,539
     - 46,550
   * - SLVT share of cells
     - 13.33%
     - 13.44%
   * - Clock skew at SS / FF (ps)
     - 40.7 / 29.1
     - 41.0 / 29.2

The ECO stage then took 13 setup paths and 116 SLVT swaps and slowed no cell. Utilization
stays 46.87%. Fill, GDS and the views followed.

Sign-off on the tenth pass
--------------------------

``signoff run signoff/lane_slice.toml -j 4 --record`` on that final layout (scripts of commit
``82889d3``)::

   SIGNOFF FAIL lane_slice (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row lane_slice:electrical: remove the row

Every slew, capacitance and fanout item passed, and the only failure was the pending row of the
ninth pass's slew misses, which is now removed. Setup is +15.8 ps at SS and hold +6.0 ps at FF
in both modes, and the drop 0.19% (1.34 mV) at 27.8 mW. DRC, LVS, routing, gate-level
simulation, coverage and mutants passed.

The same command without that row, on the same layout (scripts of commit ``957f13f``)::

   SIGNOFF PASS lane_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures match the run before: setup +15.8 ps, hold +6.0 ps, 27.78 mW and
5,891.3 um2 of cells. The antenna check does not apply, because the kit has no antenna rules.
