Top level global route
======================

``make top-route`` routes the placed top of ``vdsp_place`` run 5 globally on M2 to M7, with
the partitions blocking M1 to M6 over their area and a 25% adjustment on every layer. It then
counts, at cut lines through the strip and the channels, the nets whose route guides cross
each cut and the tracks that the supply straps leave free there
(``build/vdsp/reports/5_1_grt_tracks.rpt``).

The route has no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              974430        297315           30.51%             0 /  0 /  0
   M4              903777        132228           14.63%             0 /  0 /  0
   M6              579445         79388           13.70%             0 /  0 /  0
   M7              585356          2003            0.34%             0 /  0 /  0
   Total          5014446        650591           12.97%             0 /  0 /  0

Track use
---------

.. list-table:: Nets crossing each cut against free tracks
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
     - All
   * - Strip at the centre (x 269.9 um)
     - 464 / 714
     - 382 / 669
     - 170 / 446
     - 1,016 / 1,829
   * - Strip under slice 1 (x 200.9 um)
     - 348 / 714
     - 138 / 669
     - 99 / 446
     - 585 / 1,829
   * - Strip under slice 0 (x 63.1 um)
     - 314 / 714
     - 50 / 669
     - 29 / 446
     - 393 / 1,829
   * - North channel at the centre
     - 2 / 264
     - 3 / 247
     - 2 / 168
     - 7 / 679

The channels between slices carry vertical nets only: 15, 89 and 7 nets on about 690 free
M3, M5 and M7 tracks at mid-height, the most in the middle channel, under the centre of
control.

At the centre the plan counted 800 tracks on M4 and M6 for eight lanes, that is 672 for six
(384 rotate bits in and out of each half and the 288-bit pass-through). The route puts 552
nets on M4 and M6 there and 464 more on M2. The 1,016 nets exceed the plan's count because
the rotate network's own stages cross the centre as well (a rotate by 8 or 16 of the 24
lanes spans it), besides the scan chains and the reset and test nets. They take 56% of the
1,829 free horizontal tracks, so the 32.13 um strip needs no growth. By tracks alone, 80% use
would allow about 23 um, but the centre's M2 is already 65% used, so the strip stays at
32 um until the detailed route.

Timing on the global route
--------------------------

With parasitics from the route guides the worst slack at SS is -211.2 ps (TNS -18.8 ns), and
hold at FF is +2.3 ps.

.. list-table:: Worst paths at SS, placement estimate against global route
   :header-rows: 1

   * - Path
     - Placed (ps)
     - Routed (ps)
   * - ``u_core_reset.stage2`` to ``u_control/rst_n``
     - -42.2
     - -211.2
   * - ``test_mode`` to ``u_control/test_mode``
     - -13.8
     - -186.9
   * - ``u_rotate.amount_t[0]`` to ``rot_in_data[236]``
     - +9.9
     - -166.6
   * - ``scan_en`` to ``u_control/scan_en``
     - +12.8
     - -18.4

The reset, test mode and scan enable paths into control keep about 330 ps for the top,
because control's model asks 767 to 815 ps of setup at those pins (its budget is 400 ps).
Their branches climb from the strip to control's south edge over slice 1 on M7, where no
repeater can stand, and the route's wire on that stretch is slower than the placement
estimate::

   306.8 ^ partition_rst_n13719/Y (BUFx24_ASAP7_75t_SL)
   466.1 ^ rebuffer17567/A            wire 159.3 ps, slew 479 ps
   536.5 ^ u_control/rst_n (control)  -211.2 ps

The rotate selects ``u_rotate.amount_t`` fan out to 384 multiplexers each, and repair
buffered them as chains of 12 buffers along the strip (476 ps before the first multiplexer).

A run with gain-based buffering in ``repair_design`` (``-buffer_gain 4.0``) placed at -31.4 ps
with 18% more cell area and 0.6% SLVT, but its global route had not converged after 30
minutes in maze routing and was stopped, so the flow keeps the default buffering.

Next steps
----------

- Move the branches into control off the M7 stretch over slice 1: bring them up the channel
  between slices 0 and 1, which lies under control's test pins, and buffer them there.
- Build trees for the rotate selects (gain buffering on those nets alone, or register copies
  in the RTL).
- Repair timing on the global route's parasitics before the clock tree.
- The partitions must bring their reset, scan enable and test mode setup inside their
  400 ps budget.

Not checked
-----------

The cut counts are nets whose guides span the cut, which counts a net ending in the gcell of
the cut as crossing it. The top's static drop was not analysed. No detailed route was run.

Clock tree and global route with the placed partitions' views
-------------------------------------------------------------

``make top-groute BUILD_VIEWS=no`` built the top's clock trees and routed it globally
against the partitions' views from their placed databases, so every figure here is an
estimate. The clk tree ends at the partitions' clock pins and allows for their latency.

.. list-table:: Top after the clock tree
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - clk insertion SS (ps)
     - clk skew SS (ps)
     - pt_clk skew SS (ps)
   * - Clock tree and repair
     - -77.3
     - 4.5
     -
     -
     -
     -
   * - Global route and repair
     - -76.0
     - 4.4
     - 0
     - 603.1
     - 42.2
     - 18.7

The strip's centre now carries 1,075 nets, and the busiest channel 90. The partitions'
registers are clocked 141.7 ps before the top's at SS in this run, because their views
still carry the placed partitions' ideal clock. The top is being routed in detail against
these views while the partitions' own routing goes on. It will be balanced again on the
routed partitions' views.

Trial on the new partitions
---------------------------

The partitions were reshaped (slice 152.3 x 125.8 um, control 460.5 x 90.7 um) while their
own routing ran, so the top's stages were tried early on stand-in views: abstracts and
timing models written from each partition's global-route database, with placement wire
estimates and no wire load in the models. Figures from these views are not kept. The
floorplan gives a die of 644.8 x 263.8 um (2.44 to 1), channels of 11.88 um and a strip
of 32.13 um.

The grid stopped at once::

   [WARNING PDN-0178] Remaining channel (84.5120, 261.7020) - (560.2560, 262.7190) on M7 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channel is the band of four rows above control, which holds the AXI4 pins' port
buffers. Eight rows, the old strap offsets and the old 0.5 um halos all failed the same way.
A top without the band built its grid, but its clock tree stage then found no place for hold
buffers on the AXI4 inputs (below). With twelve rows (3.24 um) the grid builds. The die is then 644.8 x
266.0 um (2.42 to 1). ``buffer_ports`` passes over constant outputs, so 514 of the 618 AXI4
ports get a buffer.

Placement then stopped in repair on a net of the reset and test branches, whose buffers are
``dont_touch`` (RSZ-3006). The branches' nets are now kept from repair too. The top placed at
+69.9 ps.

The clock tree stage, on the top without the band, stopped in legalization: 160 of its 600
hold buffers had no place (DPL-0036). All of them stand on AXI4 inputs into control
(``axi_rdata[142]`` and so on) at the die's north edge. On the stand-in views control's
registers are clocked later than the top's, so each AXI4 input needed about two hold
buffers. The twelve-row band now gives them room. Whether the routed views leave such misses
is open.

Second trial on the stand-in views
----------------------------------

With the twelve-row band, the top ran on the same stand-in views through its global route at
two threads, beside the partitions' detailed routes.

.. list-table:: Second trial on stand-in views (commit ``dae6a2e``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Overflow
   * - Placement
     - +69.6
     - 0.0
     - -16.7
     - 13,896
     -
   * - Clock tree and repair
     - -3.8
     - -6.0
     - +4.9
     - 14,605
     -
   * - Global route and repair
     - -22.4
     - -45.2
     - +5.0
     - 14,628
     - 0

The clock tree stage now legalizes its hold buffers, and the strip's tree was delayed by 21
stages for the latest partition. After the global route the four failing paths run from
``scan_in`` ports into the slices' scan inputs, which only the flow's single SDC times at the
core clock. The busiest strip crossing carries 995 nets on 1,829 free tracks. The detailed
route was stopped in its first iteration at 6.5 GB, since the partitions' detailed routes held
44 GB of the machine's 47, so the top's detailed route, fill and GDS are still untried.

First build on the routed views
-------------------------------

The top was built again from its link, on the views of the partitions' final layouts (slice
seventh pass and control run 15, each after its repair on the routed wires and its first
threshold-swap ECO; abstracts, and Liberty at SS, TT and FF each written in a session of its
own), at five threads beside the partitions' sign-off runs. The partitions' views were written
again during its clock tree stage, after the ECO stages moved the port budgets to the extracted
tree; their abstracts did not change (threshold swaps move no pin), and the stages from the
global route on read the new timing models.

.. list-table:: Top on the routed views (commit ``d5040e0``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Cells
     - Overflow
     - Minutes
   * - Placement
     - -37.1
     - +719.0
     - -66.7
     - 13,888
     -
     - 13.7
   * - Clock tree and repair
     - -101.5
     - +324.0
     - +7.6
     - 14,404
     -
     - 18.4
   * - Global route and repair
     - -114.4
     - +331.8
     - +6.9
     - 14,443
     - 0
     - 12.0

Every failing path after the global route runs from a ``scan_in`` port into a partition's scan
input (-114.4 ps from ``scan_in[2]`` into slice 0, whose view sets 114.3 ps of setup at that
pin), which only the flow's single SDC times at the core clock; the worst functional path meets
by +147.5 ps (the pass-through reset synchronizer into ``pt_out_data``). On the global route
``clk`` reaches the partitions and the top's registers at 744.3 ps at SS with 62.6 ps of skew
(415.0 ps and 23.0 ps at FF), ``pt_clk`` at 481.8 ps with 22.5 ps and ``ring_clk`` at 157.5 ps
with 15.1 ps. The routed partitions make the top's timing models later than the stand-in views
did, and the busiest strip crossing carries 595 nets on 1,830 free tracks, without overflow.

The top's detailed route (five threads, beside both partitions' sign-off runs) ended its first
iteration after 35 minutes with 6,684 markers (441 mm of wire, 202 mm of it on M2): 1,545
recheck, 1,603 end-of-line keep-out, 1,466 shorts, 935 metal spacing, 667 cut spacing and
368 end-of-line, spread over M2 to M6. It was stopped in its second iteration so that the
partitions' sign-off runs could finish within the session, since a stopped route leaves no
database; its convergence, repair, fill, GDS and sign-off stay open.

Second build, on the rebuilt partitions' views
----------------------------------------------

On the new machine the top was built again from its synthesis (``make top-route
BUILD_PARTITIONS=no TOP_THREADS=6``, commit ``453daa5`` scripts) on the views of control run 16
and the slice's eighth pass, both signed off (abstracts, and Liberty at SS, TT and FF each
written in a session of its own). The functional constraints now drop the setup check from the
``scan_in`` ports, with its structural proof (``own_checks``), and so the paths that held the
first build's -114.4 ps are no longer timed at the core clock.

.. list-table:: Top on the signed-off partitions' views (commit ``453daa5``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Cells
     - Overflow
     - Minutes
   * - Placement
     - -31.7
     - +719.9
     - -66.7
     - 13,887
     -
     - 3.9
   * - Clock tree and repair
     - +39.8
     - +324.8
     - +7.1
     - 14,398
     -
     - 7.9
   * - Global route and repair
     - +28.2
     - +330.2
     - +4.5
     - 14,615
     - 0
     - 5.4

After the global route the worst setup path is ``axi_awready`` into control (+28.2 ps), and the
worst hold lies inside the rotate network's top register (+6.0 ps between two of its bits;
+4.5 ps at the worst endpoint). ``clk`` reaches the registers at 752.1 ps at SS with 64.4 ps of
skew (420.7 ps and 21.7 ps at FF), ``pt_clk`` at 482.9 ps with 19.8 ps and ``ring_clk`` at
158.5 ps with 15.5 ps. The busiest strip crossing carries 981 nets on 1,829 free tracks
(M2 425 of 714), without overflow. The detailed route was started at six threads and started
again at fourteen once the partitions' sign-off runs had ended.

At fourteen threads the top's detailed route ended clean after 18.4 minutes (zero markers from
a first iteration of about 3,500). On its extracted wires setup misses by -18.4 ps from the
core reset synchronizer into ``u_slice3``'s reset (-3.9 ps into ``u_slice0``), and hold by
-15.6 ps at FF on the pass-through inputs into the stage-1 registers (20 such endpoints among
the worst reported), with 168 slew and capacitance misses; ``clk`` arrives at 735.9 ps at SS
with 69.3 ps of skew, ``pt_clk`` at 508.8 ps with 40.8 ps.

The repair on those wires changed 2,047 nets, most of them hold buffers on the pass-through
inputs in the band beside the stage-1 registers at the west edge, and its incremental global
route stopped there with 109 gcell overflows (8 at most in one gcell) after 50 extra
iterations (``[ERROR GRT-0116]``). The stage now leaves those gcells to the detailed router, whose
markers still stop it (commit ``8688f7c``).

Run so, the repair's detailed route went from 11,186 markers after its first iteration to 549,
366, 65, 61, 61 and 50, and then held at 50 for six more iterations. It was stopped in its
thirteenth, since the session's time ran out and nothing showed it would converge; a stopped
route leaves no database. The cause lies in the layout: every one of the 288 pass-through
inputs misses hold by up to 15.6 ps at FF into a stage-1 register that stands within 12 um of
its pin, and the repair's delay cells all land in that band. The fix is structural: the
inputs' own port buffers as delay cells, or a stage-1 band wide enough for them, and either
reruns the top from placement.

Third build: a lane for the pass-through inputs, and the whole top routed again after repair
--------------------------------------------------------------------------------------------

On the second build the cause of the stalled repair route lay in the floorplan. Stage 1's
region began at the west edge, and the placer kept every other cell out of it, so each
input's port buffer, reset gate and repair's hold buffers stood east of the registers: the
signal ran from its pin across the region and back. In ``5_3_drt.odb`` the region's west half
(x 0 to 6 um) held nothing but taps, the registers stood at x 6 to 12 um, and the column at x
12 to 14 um held 465 HB4 cells, 171 gates and 39 buffers, over its area. The hold need itself
came from the clock: the inputs are timed from ``pt_clk``'s mean arrival with no outside
delay, and with the routed wires stage 1 arrived 26 ps after stage 2 at FF (354.4 against
328.3 ps), 13 ps after the mean, where the placement's balance had left them level.

Commit ``61dc1f2`` made four changes, each from one of those reports:

- Stage 1's region moved to x 10 to 22 um, and the legalization stage lays each input's cone
  along its pin's height in the lane west of it: the port buffer at the pin, two HB4 delay
  cells (about 70 ps at FF), the inverter and the reset gate, then the register.
- The pass-through taps are balanced with stage 1 20 ps ahead of stage 2 (the CTS log gives
  -17.5 ps after one delay stage on the east tap).
- The partitions' reset and test branches get a BUFx12f halfway along the strip to each
  climbing channel: the core reset into ``u_slice3`` had missed by -18.4 ps behind an
  unrepeated 160 um wire with 336 ps of slew.
- The global route's repair works to 20% under the slew limit and 10% under the capacitance
  limit, since 168 pins had broken the slew limit after the detailed route against 44 there.

.. list-table:: Third build, from placement to detailed route (14 threads)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Cells
     - Overflow
     - Minutes
   * - Placement
     - -31.1
     - +735.2
     - -66.7
     - 14,426
     -
     - 3.2
   * - Clock tree and repair
     - +40.1
     - +340.2
     - +5.1
     - 14,653
     -
     - 6.1
   * - Global route and repair
     - +29.1
     - +360.4
     - +5.2
     - 14,829
     - 0
     - 4.3
   * - Detailed route, extracted
     - -3.6
     - +383.8
     - -6.9
     - 14,829
     -
     - 17.0

In ``4_3_place.odb`` the lane holds the 288 port buffers at x 0 to 2 um, the 576 delay cells
at 2 to 6 um, the inverters at 6 to 8 um and the reset gates at 8 to 10 um, and the registers
stand at 14 to 22 um. After the detailed route (clean after its seventh pass) no
pass-through input misses hold: the one miss at FF (-6.9 ps) is a scan input into a rotate
register, and stage 1 arrives 8 ps before the mean and stage 2 8 ps after it (315.5 and
331.5 ps at FF). Setup misses by -3.6 ps, 33 pins break the slew limit at SS, and global
routing had 14 such pins.

The repair on those wires changed 316 nets (2,047 on the second build) and its incremental
global route had no overflow. Its detailed route of the touched nets went from 2,632 markers
to 135, 100, 66, 50 and 41, held at 41 (M1 and M2 spacing, six M2 shorts) from the fifth
pass to the eighteenth, and rose to 166 in the optimization passes; it was stopped in its
twentieth. The same placement had routed clean from scratch, so the repair stage now takes
the wires off every signal net after its repair and routes the whole top again, globally
and in detail. Run so, the stage ended clean in 20.8 minutes at 14 threads: setup +20.6 ps,
between registers +379.7 ps, hold +4.8 ps at FF, 14,898 cells, no overflow, with 21 pins
over the slew limit at SS from the moved wires.

A sign-off run of the logic, layout, timing and LVS groups on that layout
(``--only logic,layout,timing,lvs,levels``, 57 minutes, most of it in the routing check)
failed on five checks and passed sixteen, among them clocks, sdc, constrained, exceptions,
grid, power, ir (0.84% on each rail), routing, macros, equiv and rtl:

- structure: the AXI4 constant outputs and unread inputs listed under ``[[allow]]`` match no
  finding at the top, where they are pins of control's view; control's configuration keeps
  them.
- crossings: the top's configuration listed none of its 234 crossings. They are now listed
  by scheme: the four reset synchronizers and the ring's core-in-reset flag, the ring
  handshake's two synchronizers, the response fields held for the acknowledge (qualified),
  the request fields into control's configuration port and the scan inputs in functional
  mode (other, since what qualifies them lies inside control's view or in the mode), and
  control's tied AXI4 outputs (static).
- lvs: the two mirrored slices stood one outline west of their places in the GDS (KLayout's
  DEF reader on an FN block). The GDS stream now moves each hardened block to its DEF place.
- slack: hold at SS -3.3 ps on four rotate inputs from the slices, whose registers arrive up
  to 137 ps before the top's at SS and 43 ps before at FF.
- electrical: the 21 slew pins above.

The repair now works to 20% under the slew limit and 10% under the capacitance limit and
repairs hold to 8 ps, since its full route moves wires, and a last stage (``5_5_eco``) swaps
the drivers of pins over a limit to SLVT, slows cells on paths below a 6 ps hold floor at SS
and FF, and buffers what is left with another full route (commit ``b41d70e``). The repair
then gave setup +6.8 ps, between registers +388.8 ps, hold +6.3 ps at FF, 15,004 cells, and
ten slew pins; the ECO stage swapped nine drivers (one pin left), slowed 24 cells (hold
+7.1 ps at SS, +6.7 ps at FF), and its repair with the margins buffered 65 nets.

The final stage (fill, extraction, netlist and the bumps' feed points) read +32.7 ps, between
registers +387.3 ps and hold +6.5 ps at FF, 15,035 cells, SLVT 27.96% of cells, and the GDS
stream moved both hardened blocks to their DEF places. The ``clk`` registers of the top
spread over 102.3 ps at SS and 41.2 ps at FF, and the partitions' registers arrived 136.0 ps
before the top's own at SS, 78 ps at TT and 42.7 ps at FF. A whole sign-off run on that
layout (``signoff run signoff/vdsp.toml -j 10 --record``) had passed design, size,
structure, equivalence, rtl, bench, coverage, gate-level simulation, crossings, mutants and
placement when the machine was replaced, which ended it and emptied the build folder. Its
other checks, and the top's flat timing at the ports (``own_checks``), are judged on the
next build.

Fourth build: one clock balance at every corner
-----------------------------------------------

The flat timing of the third build failed only at the top's ports, because the partitions'
registers arrived 136 ps before the top's at SS but 43 ps before at FF, and the port
budgets count from one mean. A trial on views of the partitions' global routes (written
from those databases with estimated wires, in a separate build folder, so that its figures
only compare the trees) traced every hop of the two paths at each corner:

.. list-table:: Clock paths after the tree stage, SS / FF (ps)
   :header-rows: 1

   * - Path
     - Cell delay
     - Wire delay
   * - Top to ``u_slice0/clk``, BUFx10 hops up to 160 um
     - 217.0 / 120.6
     - 89.0 / 85.5
   * - ``u_slice0``'s own tree (view, split by the corner ratio)
     - about 242 / 131
     - about 44 / 44
   * - Strip tap to a top register, 28 BUFx2 delay stages at one spot
     - 678.3 / 370.6
     - 24.7 / 24.9

Wire delay does not scale with the corner, so a balance met at FF (the binding corner,
since a partition was never let arrive late) left the partitions 98 ps early at SS. Three
changes, tried in turn on the same views, brought both corners together:

.. list-table:: Partitions' registers against the top's mean, SS / FF (ps)
   :header-rows: 1

   * - Tree
     - After the tree stage
     - After the global route
   * - Third build's tree
     - -112.9 to -80.5 / -14.9 to -11.6
     -
   * - Repeaters every 45 um on the trunk and branches
     - -72.3 to -53.2 / -4.7 to +0.1
     -
   * - And the strip's delay as a BUFx10 line, 40 um hops in the strip's centre
     - -6.4 to +5.7 / -11.8 to -3.0
     - -132.1 to -114.3 / -103.1 to -87.4
   * - And the line zigzagging in the middle channel instead
     - -12.5 to +11.8 / -13.7 to +2.9
     - -16.0 to +13.3 / -21.7 to +2.7

In the strip's centre the global route took the line's wires round 1,000 crossing nets,
which made each hop 2 to 4 ps slower than a branch hop and the line 136 ps slower in all;
the middle channel carries fewer than 90 nets. The trial's detailed route (six threads)
then read the partitions 86 to 105 ps early at SS and 69 to 80 ps early at FF on the
extraction: the line's 18 hops run side by side over the same 40 um of the channel, and
their coupling made each 5 to 9 ps slow against 2 to 6 ps on a branch hop. A loop of the
line round the strip's centre on two rows 16 um apart, tried next so that no hop runs
beside another, drifted 69 to 75 ps at SS on the global route alone, again round the
crowded centre, and is not kept.

The repair stage now balances once more on the detailed route's extraction: each delay
stage is judged by the placement estimate shifted by what the extraction read against it,
with BUFx2 stages beside a partition's leaf (or the strip's tap, for a late partition), and
the stage's full route then routes them. Run on the trial's detailed route, it put five or
six stages on each branch, and the extraction with the new stages' wires estimated read
-2.4 to +6.6 ps at SS and -28.3 to -17.3 ps at FF (commit ``c073847``). A partition may now come 15 ps late at FF,
and the balance is met at SS. On the global route the trial read -3.7 ps (a slice's scan
output into its ``scan_out`` port, which the slices' early clock had hidden), hold
+7.0 ps and no overflow. The placement stage also failed on these views at the scan
enable's split (RSZ-3006): the partitions' scan enable branch, which repair may not touch,
hung on the same net. The split now puts every remaining load behind a buffer of its own
and lifts the branch's dont_touch for the insertions (commit ``620da0a``).

Fourth build on the final views
-------------------------------

Both partitions were rebuilt from an empty build folder with their recorded figures and
signed off again (``lane_slice_route`` and ``control_route``), and the top was built on their
views with the new tree (``make top-gds BUILD_PARTITIONS=no TOP_THREADS=14``, commit
``c073847`` scripts).

.. list-table:: Fourth build (extracted from the detailed route on)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Cells
     - Partitions against the top's mean, SS / FF (ps)
   * - Placement
     - -31.1
     - +735.2
     - -66.7
     - 14,421
     -
   * - Clock tree and repair
     - -42.8
     - +340.2
     - +7.9
     - 14,660
     - -8.9 to +8.8 / -13.9 to -3.6
   * - Global route and repair
     - -0.0
     - +360.4
     - +5.2
     - 14,842
     - -10.0 to +9.2 / -20.8 to -2.8
   * - Detailed route
     - -34.5
     - +384.3
     - -56.3
     - 14,842
     - -116.7 to -90.3 / -89.1 to -75.7
   * - Repair with the balance on the extraction, full route
     - -38.0
     - +396.0
     - +6.5
     - 14,994
     - +7.3 to +24.9 / -23.6 to -0.8
   * - ECO stage
     - -44.8
     - +397.0
     - +3.2
     - 15,026
     - +5.1 to +22.3 / -25.9 to -3.3
   * - Final layout
     - -39.1
     - +397.0
     - +3.2
     - 15,026
     - +22.3 at SS, -13.3 at TT, -25.9 at FF (worst)

The repair stage's balance put five or six BUFx2 stages on each branch and routed the whole
top clean. Its estimate of the new stages' wires fell short, so the partitions came 7 to
25 ps late at SS, where the balance allows none; every corner is still within the 58.8 ps
of the target (against -136.0 ps at SS on the third build). The ``clk`` registers of the
top spread over 104.1 ps at SS and 51.0 ps at FF.

The balanced clock uncovered the paths that the partitions' early clock had hidden: five
scan outputs of the partitions into the top's ``scan_out`` ports miss setup in the
functional mode, which times them at half the core period, by up to 44.8 ps at SS after the
ECO stage (39.1 ps on the final layout; ``scan_out[38]`` from control, ``scan_out[25]``,
``[9]``, ``[1]`` and ``[22]`` from the slices). On ``scan_out[38]`` control's model gives
726.3 ps from its clock pin to ``scan_out[6]``, and the top's route from control's north
edge down a climbing channel to the south edge takes 245 ps more through four buffers that
repair had already made SLVT, with 87 to 133 ps of slew on the hops between them. The fix
is in the top's plan, not its repair: scan ports nearer the partitions' scan pins, or
shorter hops on their chains. Two pins remain over the 320 ps slew limit (``_08510_/Y`` and
``_08509_/Y``, 332 ps), and hold in the flow is +3.2 ps, under the ECO stage's 6 ps floor
after its route.

``signoff run signoff/vdsp.toml -j 12`` on the fourth build's final layout passed lock,
design, size, structure, equivalence, rtl, bench, coverage, gate-level simulation,
placement, mutants, crossings (12 of 12) and grid, and was then killed by the kernel's
out-of-memory handler at 42 minutes, when the routing check's process held 45.6 GB while
the own flat timing ran beside it. Its timing, electrical, power, ir, routing, DRC and LVS
checks were not reached; the whole run is to be made again with nothing else on the machine.

A run of the timing group alone (``--only timing``, 12 minutes) on the same layout::

   SIGNOFF FAIL vdsp (not signed off): 6 passed; failed: slack, electrical

   fail output_setup/func/SS: -0.042105 ns (at least 0), u_slice3/scan_out[1] to scan_out[25]; 6 of 628 endpoints miss, by 0.1206 ns in all
   fail slew/func/SS: 2 pins over; worst _08510_/Y 0.3319 ns (at most 0.32), _08509_/Y 0.3313 ns (at most 0.32)

Clocks, constrained, exceptions, sdc, parasitics and corners pass, hold is met at +3.2 ps,
and every failing item is one that the flow reads too: the scan outputs into ``scan_out``
and the two slew pins, both listed in ``signoff/pending``.

Fifth build: scan output pipeline flops and AXI4 input delay cells
-------------------------------------------------------------------

The fourth build's scan output misses came from the partitions' own clock-to-pin times (up to
726.3 ps from control's clock pin) plus some 245 ps down a channel to the south edge, against
the half period that the functional mode gives a ``scan_out`` port. No placement of the ports
on the south edge shortens that route enough, so each partition chain now ends in a scan flop
of the top on ``clk`` beside its port (``scripts/top_scan.py --pipeline clk``, placed in
``legalize.tcl``), which gives the route a whole cycle. Own flat timing had read hold from
``axi_rdata`` into control's load return registers at -19.8 ps at SS, where the top alone met
it: control's view carries its clock latency as a fixed check value, on which the 5% OCV does
not act. Each AXI4 input now passes an HB3 delay cell after its port buffer. The ECO stage
also resizes in place a driver that still misses the slew limit after its route with its SLVT
flavour.

The first try stopped in the placement stage's repair with RSZ-3006 on the core reset net,
which the new placement made repair buffer while the partition branch's dont_touch root stood
on it. The root now stands alone on the net with one buffer for the top's own loads, as the
scan enable's already did (commit ``fbfc5f5``, ``make top-gds BUILD_PARTITIONS=no
TOP_THREADS=14``, 64 minutes from the placement stage to GDS).

.. list-table:: Fifth build (extracted from the detailed route on)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Cells
     - Partitions against the top's mean, SS / FF (ps)
   * - Placement
     - +174.1
     - +735.1
     - -66.7
     - 14,727
     -
   * - Clock tree and repair
     - +69.1
     - +338.9
     - +5.0
     - 14,995
     - +10.3 / -16.6
   * - Global route and repair
     - +32.7
     - +358.5
     - +5.0
     - 15,239
     - -21.7 / -37.4
   * - Detailed route
     - -27.2
     - +379.5
     - -65.0
     - 15,239
     - -119.2 / -98.3
   * - Repair with the balance on the extraction, full route
     - +41.5
     - +378.5
     - +5.4
     - 15,400
     - +28.5 / -31.8
   * - ECO stage
     - +41.5
     - +378.5
     - +5.8
     - 15,400
     - +28.5 / -31.8
   * - Final layout
     - +41.5
     - +378.5
     - +7.4
     - 15,400
     - +28.5 at SS, -15.0 at TT, -31.8 at FF (worst)

The detailed route's -27.2 ps were the AXI4 handshake inputs into control (``axi_wready``,
``axi_arready``, ``axi_awready``) while the partitions' clock stood 86 to 119 ps early; the
repair stage's balance of five to seven delay stages a branch brought every partition within
the limit again and left +41.5 ps at SS, from slice 0 into the rotate network's
``rot_in_data[358]``. The pipeline flops sit within 12 ps of the top's mean clock arrival
after the tree. The ECO stage's six SLVT swaps cleared all seven pins that its start found
over a limit, so no route was needed and none is left over. The ``clk`` registers of the top
spread over 107.5 ps at SS and 87.5 ps at FF; the partitions are within 58.8 ps of the top's
mean at every corner.

``signoff run signoff/vdsp.toml -j 6 --record``, alone on the machine, on that layout::

   PASS  equiv        6 of 6 items passed, 159 s
   FAIL  structure    6 of 7 items passed, 37 s
           fail drivers: 40 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 35 more
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1676 s

Lock, design, size, equivalence, rtl, bench, coverage, placement, gate-level simulation and
mutants passed. At 40 minutes the kernel's out-of-memory handler killed the routing check's
process at 47.1 GB of resident memory, with only sign-off's own DRC windows beside it, and
the run ended there. The machine has 48 GiB and had no swap; a 48 GB swap file under
``/var/cache`` was added for the next run, which is outside the repository.

The structure check's 40 nets are a real fault of the pipeline flops. ``top_scan.py`` moved
each ``scan_out`` port onto the flop's output but left the partition side's net with the
port's name, so ``write_verilog`` wrote the partition's scan output as the port bit, and a
netlist reader joins the two. The own scan shift showed it too: every partition chain
reached both its port and its pipeline flop (``scan_shift: FAIL: 40 of 44 chains of vdsp
fail the shift``). The net now takes the flop's name with ``_d``, the final stage fails on
any net that bears a port's name without carrying it (40 such nets on this layout, none on
the fifth build's new scan stage but the four top chains' ports, which the stitch after
placement joins), and the top is built again from its scan stage.

The second fifth build, with the net renamed (commit ``d4d7a45`` scripts, from the scan stage
on), repeated every figure of the table above to the last digit. On its final layout three
groups of sign-off were run alone, side by side:

- ``--only structure``: passed, 7 of 7 items; the 40 fighting drivers are gone.
- ``--only timing`` (10 minutes): setup +41.5 ps at SS and hold +5.7 ps, so slack and
  electrical pass and their pending rows for the scan outputs and the slew pins were
  removed. Clocks fails on the pipeline flops::

     fail port_skew/func/SS/clk: 0.071938 ns (at most 0.0588), scan_out_pipe_24/CLK at 0.8775, mean 0.8055; 16 of 42 port registers over
     fail slew/func/TT: 119.16 ps (at most 60), scan_out_pipe_24/CLK; 16 of 1239 pins over

  Sixteen flops at the strip's ends hang on long leaves of the tree, which the tree report
  before routing had put within 12 ps of the mean. They need a clock leaf of their own at
  each group.
- ``--only lvs`` (34 minutes)::

     fail shorts: 6 shorts: axi_araddr[0] to axi_araddr[1] to axi_araddr[2] to axi_araddr[3], axi_arburst[0] to axi_arlen[0] to axi_arsize[0] to axi_arsize[2], st_s0_data[100] to st_s0_data[101] to st_s0_data[102] to st_s0_data[103], ...

  Each group is a set of partition output pins on one net inside the partition. Control's
  netlist reads ``assign axi_araddr[0] = axi_arburst[1];`` for the address bits and burst
  fields that the core holds fixed, and the slice's ``assign st_data[100] = st_data[96];``
  for store bits that are always equal. Each partition's own LVS passes, but the top traces
  the partitions' metal to their pins and finds separate top nets joined there. The fix is a
  driver of its own for every output port in both partitions, so both have to be rebuilt.

The whole run (``-j 6``, with the new swap file) was started on this layout's first build and
stopped once the structure check had shown the netlist fault; it has not been made on the
second build, and DRC, routing, grid, power and ir have not been run on it.

Sixth build: trial of the pipeline flops' leaves
------------------------------------------------

A trial build on the slice's tenth pass views and on control's run 17 views (control's run 18
was still routing), to run the top's new tree and repair steps once. The tree stage first
stopped on EST-0104 at the first pipeline leaf buffer, after the flops were put back on the
strip tap net; with a new estimate first (commit ``2963719``) the 40 flops got eight leaves
of 1 to 12 flops, delayed by 0 to 5 stages. The build then reached GDS with no route marker:
setup +37.5 ps at SS, and hold -18.1 ps at FF on the final extraction, a miss that has not yet
been read. Stage times at 8 threads: tree 9.6, global route 5.4, detailed route 27.6, repair
30.8, ECO 41.9 and final 8.4 minutes. This build stands on control's old views and is not
signed off; the top must be built again on run 18's views.

Seventh build: on run 18's views, with the tree's repeated pipeline leaves
---------------------------------------------------------------------------

The sixth build's -18.1 ps of hold at FF was read first. Its rotate input paths from slice 1
into the top's ``rot_in_data`` registers launch at a slice register that the tree put 81 ps
earlier than the top's registers at FF (``partition_offset_FF_ps -81.3``) but only 24 ps
earlier at SS. The cause was the net into the strip tap: the 40 pipeline flops' eight leaves
hung on it alone, so it spanned the strip with 89 fF, and its wire delay, 120 to 140 ps to
the far loads at FF, does not shrink at the fast corner as the partitions' cell delays do::

     10   89.2   11.8   26.0  438.9 ^ clk_strip20614_A_delay_1820666/Y (BUFx12_ASAP7_75t_SL)
      1    3.0   17.2  142.7  581.6 ^ clk_strip20614/Y (BUFx10_ASAP7_75t_L)

The ECO stage's full route then moved hold at FF from +1.0 to -18.1 ps. Two changes followed
(commits ``ba04ae6`` and ``4bbc301``). Each pipeline leaf now takes its wire through trunk
repeaters 45 um apart, fed from the strip's delay line as many stages before its end as it has
repeaters. The ECO stage slows hold paths again after its route and gives paths with no cell
left to slow hold buffers on an incremental route; its swaps pass over dont_touch cells, after
the first attempt stopped on ODB-0368 at the AXI4 ready hold delay. A trial of the
post-route steps on a copy of the sixth build's ECO database slowed 987 cells, which left
-14.1 ps at FF on a control output into the configuration bridge whose cells were RVT already,
and then placed 64 hold buffers; its route was stopped to free memory and was not finished.

A first tree of this build, with the leaves repeated but fed from the tap net, put 16
pipeline flops 107 to 125 ps late at SS; fed from the line they came within 13 ps of the mean
at SS and FF. The build ran from the tree on, at 7 threads (tree 14.9, global route 7.9, detailed route
46.2, repair 40.9, ECO 76.4 and final 10.5 minutes; the detailed route and ECO stage ran
slower beside the two partition ECOs, which pushed the machine into swap). On this build the
post-route hold steps found nothing to do: the repair stage ended at +13.4 ps of hold at FF,
and the ECO stage slowed one cell and placed no hold buffer.

.. list-table:: Top, sixth against seventh build, final layout, flow's extraction
   :header-rows: 1

   * - Figure
     - Sixth build
     - Seventh build
   * - Setup at SS (ps)
     - +37.5
     - +35.0
   * - Hold at FF (ps)
     - -18.1
     - +13.7
   * - Partitions' registers against the top's mean, SS / TT / FF (ps)
     - -24.2 / -60.3 / -81.3 (worst)
     - +21.0 / -6.2 / -18.1 (worst)
   * - Spread of the top's clk registers, SS / FF (ps)
     - 114.8 / 87.4
     - 96.6 / 57.1
   * - Pins over a limit after the ECO stage
     - 9
     - 12
   * - Cells / utilization
     - 15,980 / 71.02%
     - 15,869 / 71.02%
   * - Route markers
     - 0
     - 0

The twelve pins left over the slew limit (332 to 352 ps at SS) are the D and SETN pins of the
four reset and flag synchronizers, all on the net of one tie-high cell, ``_15754_``, which
spans the die; the ECO stage has no stronger tie cell. A tie cell for each synchronizer needs
the top placed again. The layout picture is ``runs/vdsp_final.png``.

The top's drop with the M8 and M9 mesh at the partitions' measured power (``make
own-top-drop``: 27.78 mW a slice, 24.02 mW control) is 0.74% on VDD and 0.77% on VSS, within
the top's 2.4% share. Scan shift (``scripts/scan_shift.py``) passed through all 44 chains of the
top, the slice's 8 and control's 8.

Sign-off on the seventh build
-----------------------------

``signoff run signoff/vdsp.toml -j 4 --record`` ran alone on the final layout, apart from the
own flat timing. It was stopped unfinished at the end of the session, 70 minutes in, while the
routing, DRC and timing groups were still running. The groups that had reported::

   PASS  lock, design, size, structure, equiv, rtl, bench (17 of 17), placement, coverage, gatesim (24 of 24), mutants
   FAIL  crossings    13 of 15 items passed
           fail unlisted/shift: 1083 crossings with no [[crossing]] entry: por_n (asynchronous) to u_control.por_n (clk), pt_rst_n (asynchronous) to pt_stage1_data[9] (pt_clk), ring_rst_n (asynchronous) to u_ring.held (ring_clk) and 2 more
           fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken

In test mode the reset synchronizers pass the reset pins straight through, so the shift mode
sees every reset pin reach its registers unsynchronized. The tester holds the resets inactive
through a shift, and they are now declared static in shift mode. The scan_en entry was left
from before scan_en was timed in shift mode, where it is a synchronous input of clk, so it is
removed. ``--only crossings`` then passed (15 of 15). Routing, DRC, LVS, macros, grid, power,
ir, timing, clocks and electrical have not reported on this build.

A run of the remaining groups on a copy of the seventh build's final files (``--only`` with
lock, routing, grid, LVS, the timing group, ir, power, macros and levels, 82 minutes at
``-j 4``, beside the eighth build's ECO stage) gave::

   PASS  grid, lvs (7 of 7), slack (36 of 36), corners, parasitics, power, macros, clocks (22 of 22), constrained, exceptions, sdc, ir, routing
   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 12 pins over; worst u_core_reset.stage1$_DFF_PN0_/SETN 0.3523 ns (at most 0.32)
   FAIL  levels       1 of 2 items passed
           fail control: build/signoff/control/report.json says FAIL

Clocks and LVS now pass on the top: the repeated pipeline leaves and the partitions' own
output drivers cured the fifth build's failures. Electrical failed on the tie-high net alone.
The levels check reads each partition's last whole run, and control's had failed on the
removed pending row, so control's whole run was made again.

Eighth build: a tie cell for each tied pin
------------------------------------------

The ECO stage now gives every tied pin a tie cell of its own beside it (``repair_tie_fanout``
on the routed database), removes the tie-low cell that had no load, and legalizes and routes
them with its buffers in its full route (commit ``e882551``). That route left one rotate input
inverter, ``_08512_`` into slice 0's ``rot_in_data[44]``, at 330 ps of slew. Its row had no
room for the next size, which the stage used to pass over, so the resized cell is now
legalized alone and its nets and its neighbours' are routed again (33 nets, 23 minutes of
detailed route). The build ran from the ECO stage on, at 7 threads (ECO 72.3 and final 10.5
minutes).

.. list-table:: Top, seventh against eighth build, final layout, flow's extraction
   :header-rows: 1

   * - Figure
     - Seventh build
     - Eighth build
   * - Setup at SS (ps)
     - +35.0
     - +44.5
   * - Hold at FF (ps)
     - +13.7
     - +12.7
   * - Partitions' registers against the top's mean, SS / TT / FF (ps)
     - +21.0 / -6.2 / -18.1
     - +18.8 / -8.5 / -20.4
   * - Spread of the top's clk registers, SS / FF (ps)
     - 96.6 / 57.1
     - 99.4 / 59.4
   * - Pins over a limit after the ECO stage
     - 12
     - 0
   * - Tie cells
     - 2
     - 15
   * - Cells / utilization / SLVT
     - 15,869 / 71.02% / 26.57%
     - 15,882 / 71.02% / 26.53%
   * - Route markers
     - 0
     - 0

Sign-off on the eighth build
----------------------------

Control's whole run was made again first (``signoff run signoff/control.toml -j 4 --record``,
run 18 unchanged): SIGNOFF PASS, 27 checks passed, setup +12.6 ps and hold +3.3 ps, the same
figures as before. The top's first whole run on the eighth build (``-j 8``) passed lock,
design, size, structure, equiv, bench, rtl, coverage, placement, gatesim, grid, mutants and
macros, and failed LVS on the pending row alone::

   FAIL  lvs          7 of 8 items passed, 2884 s
           fail pending/*: nothing fails under the pending row vdsp:lvs: remove the row

The rows ``vdsp:lvs`` and ``vdsp:clocks``, which the seventh build had already passed, were
removed, and the run was stopped at 62 minutes and started again (``-j 10``), since a stale
row fails the whole run.

The second run ended in 87 minutes::

   PASS  lvs (7 of 7), parasitics, electrical (13 of 13), slack (36 of 36), corners, clocks (22 of 22), constrained, exceptions, sdc, power, macros, ir, routing
   PASS  drc          3 of 3 items passed, 5230 s
           note: the deck ran on 351 of the die's 1755 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS vdsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +44.5 ps and hold +12.7 ps, power 146.86 mW, and sign-off's own drop for the top
without the bump mesh is 0.822% on VDD and 0.847% on VSS.
