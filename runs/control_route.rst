Control clock tree, first pass
==============================

``make groute LEVEL=control`` took control through its clock tree three times. Figures are
at SS for setup and FF for hold with estimated wires.

.. list-table:: Control after the clock tree and repair
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
   * - 1, RTL of ``ce82a33``, 28% growth
     - -147.2
     - 1.7
     - 3.9
     - 32,712
     - 55.3
     - 59.3
   * - 3, RTL of ``02695d6``, 36% growth
     - -7.0
     - 2.5
     - -1.0
     - 33,120
     - 53.5
     - 63.5

Run 1
-----

Every failing path started at ``rst_n`` and ended at a clock-gating check or at the load
queue's count::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: _42312_ (rising clock gating-check end-point clocked by clk)   -147.2
   Endpoint: u_load.queue_count[2]$_SDFF_PP0_                               -102.9

The AXI master stopped new requests in the very cycle that ``rst_n`` fell, so ``rst_n``
reached the enables of the load queue and the store queue. Their clock gates sit early on
the tree, and a gating check loses that difference. The master now stops with the
registered core reset. A load or store issued before the reset may then reach AR or AW in
the reset's first cycle, and the drain completes it. The cell area had also grown 32% from
synthesis against the 28% the floorplan allowed, so the floorplan now allows 36% (die
412.2 x 37.5 um).

Run 2
-----

The clock tree builder left seven buffers of the gate trees below the die's south edge
(y down to -6.0 um) until legalization, and the balancing step put a delay buffer at one of
their centres, which stopped the run::

   [ERROR RSZ-0086] metersToDbu(-5.423999986305717e-06) cannot convert negative distances

Delay and split buffers now start at their driver's centre held inside the core.

Run 3
-----

The worst paths are ``scan_en`` into the scalar unit's enables (-7.0 ps), within the -59 ps
target. Global route of this database was still running when this record was written, so
the routed figures are not known yet.

Runs 4 and 5: the global route overflows
----------------------------------------

The global route of run 3 never ended. Run with its log shown and one extra iteration, the
router reports the cause at once: control's horizontal layers are full.

.. list-table:: Global route of run 5 after one extra iteration (reserve 25% on every layer)
   :header-rows: 1

   * - Layer
     - Direction
     - Usage (%)
     - Overflow
   * - M2
     - horizontal
     - 79.8
     - 34,760
   * - M3
     - vertical
     - 40.0
     - 26
   * - M4
     - horizontal
     - 79.7
     - 25,359
   * - M5
     - vertical
     - 15.9
     - 7
   * - M6
     - horizontal
     - 63.0
     - 4,322

Counting the nets whose pins lie on both sides of a vertical cut gives about 1,500 to 1,900
in the middle of the partition and under 600 within 60 um of either end. Every load and
store line crosses the middle between the AXI4 pins and the four slice bundles. In run 4 the
instruction memories stood in the middle and left only M6 over them. Run 5 put them at the
two ends and the AXI4 pins between them, low data halves west and high halves east. The
middle then had every layer, and the congestion report still put nearly all overflow between
x = 140 and 260 um. A core of 35.4 um gives too few horizontal tracks for that middle at any
arrangement.

The next run sizes control's height by its tracks: 49 tracks a micron on M2, M4 and M6 after
the reserve, which is now 15% above M2, and 85% use at the middle, give a 46 um core (die
48.2 um). Utilization falls from 54% to about 38%, which misses the planned 54%. The lane
slice is reshaped with it so that the top keeps its 2.5 to 1 outline.

The same run balances the clock tree with several delay buffers a pass where a leaf is far
early. Control's gated branches arrive about 320 ps after its free leaves, which ten passes
of one buffer could not close (skew 164.8 ps, 1,115 buffers); with the new balancing run 5
came to 61.4 ps with 1,187.

Run 5's clock tree stage also showed a partition input that reaches clock-gate enables
without a register (``st_s0_valid`` into the store queue's gates, -66.7 ps, the gates
clocked 210 ps before their registers). The RTL now stages the store data and its valid bit
in plain registers before the queue, and captures the read data (``axi_rvalid``), the ring
request fields (``cfg_req``) and the slice's load data (``ld_valid``) in every cycle instead of
behind a clock gate. A store's AW now goes out one cycle later.

Runs 6 and 7: resized control
-----------------------------

At 426.9 x 48.3 um, with the memories at the two ends, the first global route iteration
still overflowed, now by 3,712 (45% average use on M2 and M4), all of it between x = 180 and
240 um. Run 7 holds the middle 80 um to 40% of cells during global placement. The detailed
placer takes such a partial blockage for a full one and failed to legalize (DPL-0036) until
the blockage was removed after global placement.

.. list-table:: Resized control
   :header-rows: 1

   * - Run, stage
     - WNS (ps)
     - Hold (ps)
     - Utilization (%)
     - Skew SS (ps)
     - Global route overflow
   * - 6, clock tree
     - 1.7
     - -2.0
     - 39.6
     - 41.4
     - 3,712 after one iteration
   * - 7, placement
     - -9.1
     - -0.4
     - 36.9
     -
     -
   * - 7, clock tree
     - -33.1
     - -1.8
     - 39.4
     - 41.9
     - 0 after the first route

Run 7's worst paths after the tree start at ``rst_n`` and end at the ring registers'
synchronous resets (``cfg_rdata[28]``, -33.1 ps), across the spread middle.

Run 8: memories beside the middle
---------------------------------

Run 7 reached global route without overflow, but the memories at the two ends were too far
from the decoder. After the global route's repair the worst path ran from the east memory's
output across 130 um of unbuffered wire into the fetch and stall logic::

   239.8  665.4 ^ u_fetch.u_imem_high.u_macro/rd_out[95] (fakeram_256x128)
   372.7 1038.2 ^ _26837_/A (INVx1_ASAP7_75t_L)
   ...
   -84.1   slack (VIOLATED)      endpoint u_fetch.fetch_pc[7]

Its detailed route stopped at once::

   [ERROR DRT-0073] No access point for u_fetch.u_imem_high.u_macro/rd_out[0] (fakeram_256x128).

The memories' pins stand on their south edge once turned, and the router reaches them
through M5. The core's M5 straps ran up to 0.5 um below that edge, under some of the pins.
Run 8 stood the memories on either side of the middle 80 um, with the AXI4 pins between
them, and kept the core's M5 straps 3 um clear of the memories' pin edge.

.. list-table:: Run 8, memories beside the middle
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
   * - Placement
     - -9.0
     - 0.0
     - 28,843
     - 37.2
     -
   * - Clock tree and repair
     - -0.7
     - -1.2
     - 35,607
     - 40.3
     - 56.3

The global route's incremental route after the repair stayed in its maze passes for over 30
minutes on the slice, so the stage now routes every net again after the repair and its
legalization.

Not done
--------

Control's gated branches still take most of the tree's delay buffers (about 1,600 in run 6). Its
largest clock gates each drive 193 to 787 registers spread over the partition's width, so
their subtrees arrive about 300 ps after the free leaves, which the balancing then delays to
match. Splitting such a gate into copies by region would shorten those subtrees and save
most of the buffers; it has not been tried.

Run 9: memories at the ends again
---------------------------------

Run 8's clock tree stage met timing, but its first global route did not end. With one extra
iteration it overflowed by 14,594, all of it at x = 140 to 180 um and 240 to 280 um, under
the inner halves of the two memories, which take M2 and M4 over their whole length where
1,100 to 1,700 nets cross. Run 9 puts the memories back at the two ends, where run 7 routed
without overflow, and keeps the M5 strap clearance of run 8. The long wires from the
memories' outputs to the fetch logic then need repeaters, which the global route's repair
did not give them in run 7.

.. list-table:: Run 9, memories at the ends, M5 straps clear of their pins
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
   * - Placement
     - -9.1
     - -7.5
     - -0.4
     - 28,460
     - 36.9
     -
   * - Clock tree and repair
     - -33.1
     - -0.1
     - -1.8
     - 33,583
     - 39.4
     - 41.9

Its first global route had no overflow. The worst paths after the tree again start at
``rst_n`` and end at the ring registers' synchronous resets.

Run 9's global route ended without overflow in 13 minutes, at -163.5 ps and -31.9 ps of hold
after the full route (34,734 cells, 40.1%). The worst path again starts at the east memory
and ends in a slice bundle (``mv_s3_valid[3]``), over the unbuffered wire from the end of the
partition. Its detailed route stopped at once, as in run 7::

   [ERROR DRT-0073] No access point for u_fetch.u_imem_high.u_macro/rd_out[0] (fakeram_256x128).

so the M5 straps were not the cause. A two-minute test on the floorplan database, with the
standard cells removed and only the memories' nets routed, gives the same error for
``rd_out[0]``: at the east memory in R90, with the memory moved 5.2 um west, and at both
memories in MXR90, and with every M5 and M6 strap within 3 um of the memories and every
supply via within 1 um of their pin edge removed. Only ``rd_out[0]`` is named. The pin is a
24 nm M4 square 48 nm from the macro's corner, which the turned macro puts across M4's
direction on its south edge. The slice's memories, unturned,
reach the same pin without trouble. Three floorplans of control have now failed in different ways: memories in the middle
(overflow at 35 um), beside the middle (overflow under them at 48 um) and at the ends (fetch
wires of -84 to -164 ps and no pin access). The next attempt must solve the memories' pin
access first, for example with the memories unturned and their pins facing the rows, and
then either register the memory outputs in fetch or keep the memories near the decoder.

Cause of the missing pin access
-------------------------------

The memory's LEF explains why only some pins fail. Its signal pins are 24 nm M4 squares on a
0.288 um pitch along the left edge, and its supply pins are 96 nm M4 bars across the macro
on a 0.384 um pitch, which start 48 nm inside that edge::

   PIN rd_out[0]   RECT 0.000 0.048 0.024 0.072
   PIN VSS         RECT 0.048 0.000 16.672 0.096
   PIN VDD         RECT 0.048 0.384 16.672 0.480
   PIN rd_out[4]   RECT 0.000 1.200 0.024 1.224

Every fourth signal pin (``rd_out[0]``, ``rd_out[4]`` and so on) lies within the span of a
bar, 24 nm from its end. Upright, the router leaves such a pin along M4, away from the bar.
Turned, M4 runs along the edge, so the pin can only be reached by a via from M5, and the via's
M4 landing (46 x 24 nm, long in M4's direction) runs parallel to the bar's 96 nm end at 24 nm,
under the spacing that M4 needs there. The router stops at the first such pin. No placement
or strap change can help, so control's memories must stand upright.

Run 10: upright memories at the ends
------------------------------------

Upright, each memory is 84 um tall, so control's die grows to 460.5 x 90.7 um and its
utilization falls to about 20%. To keep the top's outline at 2.5 to 1, the slice is reshaped
from 135.5 x 141.2 um to 152.3 x 125.8 um (same area, placed again from its floorplan). The
memories stand at the two ends, the west one mirrored, with their pins facing the rows and on
M4 tracks. The placement repair now puts a repeater every 100 um at most
(``repair_design -max_wire_length 100``), which the memories' 200 um output wires to the
decoder need.

.. list-table:: Run 10, upright memories at the ends (RTL of ``77e2259``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
   * - Placement
     - -19.6
     - -4.1
     - 0.6
     - 29,525
     - 18.4
     -
   * - Clock tree and repair
     - -28.0
     - 3.0
     - 2.9
     - 35,384
     - 19.8
     - 69.3

The memory paths now meet timing (the worst register path after the tree starts at the east
memory, +3.0 ps). Every failing path starts at ``rst_n`` and ends at a ring register's
synchronous reset::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: program_data[5]$_SDFFE_PP0P_
                                -28.0   slack (VIOLATED)

The ring registers took ``~rst_n | hold``, so ``rst_n`` had to reach about 500 registers across
the partition within the port's 400 ps. They now take the hold register, which rises in the
same cycle as the registered core reset (commit ``6daaf05``), and the run was stopped before its
global route. A first version that reset the core from the hold register as well let a load
reach AR in the second cycle of a reset, which the bench's ``core_reset`` run caught.

Run 11: ring registers reset from the hold register
---------------------------------------------------

The same floorplan as run 10, with the RTL of ``6daaf05``.

.. list-table:: Run 11 (RTL of ``6daaf05``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Utilization (%)
     - Skew SS (ps)
     - Overflow
   * - Placement
     - -26.2
     - -3.1
     - 0.0
     - 29,588
     - 18.4
     -
     -
   * - Clock tree and repair
     - -6.5
     - -6.5
     - -2.7
     - 35,384
     - 19.8
     - 66.3
     -
   * - Global route and repair
     - -8.6
     - -8.6
     - -12.4
     - 36,357
     - 20.0
     - 79.4
     - 0

The ``rst_n`` paths are gone. At placement the worst path is ``scan_en`` into the ALU's
scan-flop enables (-26.2 ps with ideal clocks), which the tree's latency covers. After the
global route the worst setup path runs from the east memory to the scalar unit's operand
register (-8.6 ps), and the worst hold path from the load return register to slice 2's load
data (-12.4 ps at FF); the repair on the extracted routes takes both. The tree needed 1,384
delay buffers in six balancing passes.

Run 11's detailed route found an access point for every memory pin and ended its first
iteration with 18,485 markers after 40 minutes. In its second iteration, at 24.6 GB, the
kernel stopped it for lack of memory, with the slice's detailed route (18 GB) and a CI run on
the same 47 GB machine::

   Out of memory: Killed process 17918 (openroad.bin) total-vm:27252368kB, anon-rss:26672632kB

Control's core is 2.2 times the slice's, almost empty (20%), and every row carries its M1 and
M2 rails with their vias (1.7 million V1 shapes), which the router holds in memory whatever
the cells. Detailed routes now run one at a time, or with control at four threads beside the
slice.

Run 12: detailed route and repair on the routed wires
-----------------------------------------------------

Run 11's global route was routed again in detail, alone on the machine with the slice's (seven
threads). Its markers fell from 21,743 after the first iteration to 6,216, 5,242, 403, 49, 6, 5
and 5, and the ninth iteration, a stubborn-tile pass, ended clean after 107 minutes. The
extracted wires read 40 ps of setup and 25 ps of hold worse than the global route's estimate:

.. list-table:: Run 12 (commit ``dae6a2e`` to ``8c3f30b``, RTL of ``6daaf05``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Skew SS (ps)
     - Markers
   * - Global route (run 11)
     - -8.6
     - -13.9
     - -12.4
     - 36,357
     - 79.4
     -
   * - Detailed route, extracted
     - -48.0
     - -1,338.6
     - -37.8
     - 36,357
     - 108.6
     - 0
   * - Repair on the extracted wires
     - -20.7
     - -67.5
     - -2.1
     - 37,614
     - 108.9
     - 0

The repair first stopped at once with RSZ-0074 (a tree from the global routes for a 50-pin net)
although buffering was skipped, since load splitting and cloning build the same trees. It now
uses Vt swaps, sizing and pin swaps only, which took the estimate from -48.0 to -9.8 ps with 151
cells resized (106 by Vt), and 52 hold buffers took hold from -37.8 to +6.0 ps. The routed
repair then stopped ten minutes into its detailed route on two scan-enable pins that had lost
their only access point to new hold buffers beside them, on nets that the repair had not
touched::

   [ERROR DRT-1231] Pin ld_s1_data\[60\]$_DFFE_PP_/SE does not have access point

Legalization now moves only the new and resized cells, and the nets of every cell that abuts a
new, resized or moved cell in its row are routed again with the touched ones (5,794 nets here).
That route started at 15,225 markers and ended clean in its ninth iteration, after 69 minutes
for the stage. On its extracted wires the worst paths are output ports of the load data bundle to slice 2
(``ld_s2_data[93]``, -20.7 ps against the port's budget), and register to register the east
memory into the scalar unit's operand register (-14.1 ps). Hold misses by 2.1 ps in the store
queue at FF.

The first fill stopped with DPL-0050 (no filler for SLVTN), because the partition now holds
three threshold flavours, and each implant needs its own filler.

First sign-off run
------------------

The first whole ``signoff run`` on control's GDS read the final netlist with Yosys, which
stopped on a cell and a net of one name (``spare_load_count_tie``, the spare gates' tie cell
and its net), so the rtl, structure, crossings, equivalence, power, drop and gate-level checks
could not run, and the parasitics check missed that one net. The final stage now renames such
a net, and the run was stopped in its DRC check to make room for the next. What it did judge:

.. list-table:: First sign-off run on control (commit ``9bbff11``)
   :header-rows: 1

   * - Check
     - Result
   * - design, size, bench, coverage, placement, lvs, corners, grid, macros
     - pass (LVS traces metal and vias to the cells' pins, since the kit has no LVS deck)
   * - slack
     - setup -18.9 ps at SS (``st_s0_data[37]`` into the store queue, 13 endpoints), output
       -10.2 ps (``ld_s2_data[93]``), hold -2.1 ps at FF in the store queue
   * - electrical
     - 101 pins over the 0.32 ns slew limit at SS (worst 0.406 ns, several on scan inputs such
       as ``ld_s2_data[94]/SI``), one output over its capacitance limit (26.3 fF against 23.0)
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - could not run (the netlist above)

The repair on routed wires does not repair slew or capacitance, and its Vt swaps and sizing
left the last 19 ps of setup. Both need a design-rule repair and buffering on the routed
database, which the next pass must add as a scripted stage.

Second sign-off run
-------------------

With the clashing net renamed (commit ``aaa4490``), the fill, GDS and views were written again
and the whole run was started once more. It ran 68 minutes to its gate-level check beside the
slice's repair, and its DRC check had not ended at this commit.

.. list-table:: Second sign-off run on control, checks ended at this commit
   :header-rows: 1

   * - Check
     - Result
   * - design, size, bench, coverage, rtl, equiv, crossings, lvs, parasitics, corners, grid,
       power, macros, placement
     - pass (equivalence and crossings with ``scan_en`` at 0, power with activity from a run
       without cell delays)
   * - structure
     - 232 constant outputs and 200 unread inputs not yet listed under ``[[allow]]``, such as
       ``axi_araddr[0]`` and ``axi_rdata[100]``: the AXI4 bus is 256 bits wide and six lanes
       use part of each half
   * - slack, electrical
     - as in the first run
   * - sdc, exceptions, constrained, ir, gatesim
     - pass (static drop with ideal supplies at the 17 pin shapes of each rail on M6)
   * - clocks
     - port skew 72.9 ps against 58.8 at 7 of 5,280 port registers (the store queue's
       ``entry_data`` at 520.7 ps against a mean of 447.8 ps at SS), and clock slew up to
       257.6 ps against 60 ps at 168 store-queue clock pins at TT
   * - drc
     - still running

Run 13: wide leaves split, registers fixed with the tree
--------------------------------------------------------

On a new machine every stage ran again from the committed scripts at seven threads. Synthesis
and placement repeated run 11 exactly (-26.2 ps, -3.1 ps between registers, 29,588 cells).

Run 12's clock slew misses came from the tree builder itself. Timed at TT on the placement
estimate right after the tree, nine leaf drivers already exceeded the 60 ps limit at their
registers' clock pins, all in the store queue, where each entry's registers stand in rows
along the partition (``clkbuf_leaf_15__22767_``: 24 registers over 237 um, 189 ps). The
builder's clustering had ignored its 16 um diameter on those gated nets. The tree stage now
splits every clock net whose registers and driver span more than four cluster diameters
(64 um) into groups of at most 24 registers within 16 um, each with a copy of the driver at
its centre, fed from the driver's input net (``flow/common/leaves.tcl``). On control that
added 66 leaf buffers, and no register's clock pin read over 60 ps at TT after the tree. The
later leaves raised the balancing's target to 572.2 ps at SS, and the balancing took 2,701
delay buffers (1,384 in run 11).

The tree then read 53.4 ps of skew at SS after the balancing but 89.2 ps after the tree's
repair, with hold at -30.0 ps: the store staging registers' leaves, behind 16-stage delay
chains, came 40 to 70 ps late. No clock cell had been resized or moved, but the legalization
after the repair had moved registers aside for the new hold buffers, which lengthened their
leaves' wires. Run again from the balanced tree with every register and clock cell fixed in
place, the same repair left skew at 53.4 ps, setup at -1.3 ps and hold at +5.2 ps, and the
stage now fixes them (commit ``6f54c98``).

.. list-table:: Run 13 (commits ``6f54c98`` and on, RTL of ``6daaf05``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Cells
     - Skew SS / FF (ps)
   * - Placement
     - -26.2
     - -3.1
     - 0.0
     - 29,588
     -
   * - Clock tree and repair
     - -0.1
     - -0.1
     - +5.2
     - 38,781
     - 53.4 / 49.3
   * - Global route and repair
     - -29.1
     - +6.9
     - -22.9
     - 41,670
     - 91.0 / 119.9

On the global route the skew rose again, to 91.0 ps at SS and 119.9 ps at FF. The same
database timed on the placement estimate still reads 53.4 and 49.3 ps, so the whole rise comes
from the clock nets' global routes, and more at FF, where wire delay weighs more. The gated
store-queue trees' upper nets span up to 292 um (``clknet_1_1_0__22767_``, 24 loads, one
BUFx12f), and the split leaves' copies hang on them. The global route's repair found 2,039
hold endpoints and inserted 960 hold buffers (and 231 for slew and setup), and the worst setup
paths are now ports, -29.1 ps against their budgets (+6.9 ps between registers). Balancing the
tree on the global routes' own parasitics is the next step; the detailed route below was left
to run on this database.

A trial in a session of its own took the global route's database, timed the tree on its
global routes, and ran the balancing on them (five passes, 704 delay buffers, with an
incremental global route after each legalization). It brought skew from 91.0 to 73.0 ps at SS
and from 119.9 to 81.9 ps at FF, at a target of 663.8 ps, but setup fell from -29.1 to
-52.1 ps (-34.4 ps between registers) and hold moved from -22.9 to -16.9 ps, since the repair
before it had worked against the old arrivals. The balancing on the global routes therefore
belongs before the global route's repair (commit ``5f8a632``).

The global route stage with that balancing was then run once more from run 13's tree, in a
folder of its own beside the detailed route. Balanced on its first global route, the tree read
62.0 ps of skew at SS and 81.1 ps at FF (766 delay buffers, target 666.9 ps). After the
stage's repair and its full route of every net, the figures were:

.. list-table:: Global route stage with the tree balanced on its global routes (trial)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Skew SS / FF (ps)
   * - Run 13's global route
     - -29.1
     - -22.9
     - 41,670
     - 91.0 / 119.9
   * - The same stage, tree balanced on its global routes first
     - -15.0
     - -25.5
     - 42,125
     - 107.7 / 70.6

Setup gained 14 ps and skew at FF fell, but skew at SS rose again from 62.0 to 107.7 ps: the
full route of every net at the end of the stage routes the clock nets anew, around the
repair's new cells, so the balancing's routes do not last. The hold repair inserted only 267
buffers for 2,213 endpoints and stopped at -25.5 ps. The clock nets' routes have to stay as
balanced through that last route, or the balancing has to follow it. Since the same stage
also failed on the slice (``lane_slice_route``, seventh pass), the balancing on the global
routes was taken out again (commit ``2c0e7a5``).

Run 13's detailed route (seven threads, beside the slice's) ended clean after 123 minutes. On
its extracted wires control read worse than run 12, and its skew rose again:

.. list-table:: Run 13, detailed route (commit ``6f54c98``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - Hold (ps)
     - Skew SS / FF (ps)
     - Markers
   * - Run 12, extracted
     - -48.0
     - -48.0
     - -37.8
     - 108.6 / -
     - 0
   * - Run 13, extracted
     - -75.2
     - -49.5
     - -36.3
     - 134.7 / 143.2
     - 0

The split leaves' copies hang on the gated trees' long upper nets (up to 292 um), whose routed
delay the placement estimate misses, so control's store-queue tree needs its upper levels
rebuilt where its registers stand, not only its leaves split. The repair stage on these wires
first repaired 26 slew, 1 capacitance and 8 long-wire misses with 34 buffers (the design-rule
repair on extracted wires runs), then resized 77 cells for 112 setup endpoints and inserted 438
hold buffers for 1,339 hold endpoints, and took the wires off 3,355 touched nets and 4,927
beside them; that route had not ended at this commit.

Run 14 built control's tree again with the committed scripts, in which the fixing of clock
cells and registers became a procedure shared with the top (commit ``0aa0887``). It repeated
run 13's tree exactly (-0.1 ps, hold +5.2 ps, skew 53.4 ps, 38,781 cells), and timed at TT on
the placement estimate, no register's clock pin reads over 60 ps. Its global route, though,
came out different from run 13's at the same thread count: -15.7 ps, hold -20.2 ps, skew 84.2
ps at SS and 110.6 ps at FF, 40,873 cells (run 13: -29.1, -22.9, 91.0, 119.9 ps, 41,670
cells). The slice's global route did repeat exactly, so something in control's global route
stage does not; which step, is not yet known. Run 14's global route is the start for control's
next detailed route.

Run 15: the store queue's clock gates split
-------------------------------------------

Run 14's global route was read branch by branch, at SS and FF, with the leaves grouped by the
clock gate above them. The latest branches at both corners were those of the store queue's
gates, whose registers the placer spreads over 260 to 340 um, since each queue entry holds
the bits of all four slices' store ports. The tree builder gave each of these gates one tree
from the gate's one place, and its upper nets carried the clock across the partition (up to
292 um on one BUFx12f). Their wire delay does not scale with the corner as the balancing's
delay buffers do, so a tree balanced at SS spread at FF: already on the placement estimate,
the branches of gates ``_42979_`` and ``_42980_`` spread over 40 ps at FF while balanced to 20 ps
at SS, and on the global route they spread from 340 to 430 ps at FF.

Control now splits each clock gate whose registers extend more than 120 um along the partition
after global placement (``flow/common/gates.tcl``): each run of at most 120 um of its
registers gets a copy of the gate at its centre, on the same clock, enable and test enable
nets. Seven gates became three each (14 copies). A trial tree on copies made from run 14's
placement read 36.3 ps of skew at SS and 52.4 ps at FF on a bare global route, with 431 ps of
insertion at SS instead of 603 ps, and sign-off's equivalence check (``--only equiv``) passed the
copies, six items of six.

.. list-table:: Run 15 (commit ``3b20916``, seven threads)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Cells
     - Skew SS / FF (ps)
     - Insertion SS (ps)
   * - Placement
     - -2.5
     - +2.4
     - 0.0
     - 29,632
     -
     -
   * - Clock tree and repair
     - +2.0
     - +2.0
     - +5.3
     - 33,902
     - 31.8 / 42.8
     - 413.1
   * - Global route and repair
     - -27.1
     - -11.0
     - -15.1
     - 34,214
     - 41.7 / 51.2
     - 429.6
   * - Run 14, global route
     - -15.7
     - -6.3
     - -20.2
     - 40,873
     - 84.2 / 110.6
     - 602.9

The tree needed 1,054 delay buffers and its repair 2,346 hold buffers (run 14: 2,701 delay
buffers), and the global route's skew is half run 14's at both corners. On the global route
the worst setup paths run from ``scan_en`` into the store queue's scan enables, which the flow's
own constraints time at the core clock while sign-off's functional mode holds ``scan_en`` at 0;
between registers the worst is -11.0 ps from the high instruction memory into the scalar
datapath, whose clock pin comes 24.5 ps after the registers' mean at SS. Hold misses by
-15.1 ps from ``st_s1_data`` inputs into the store staging registers. The stage ended in 8.8
minutes with no overflow, and the detailed route started from it.

Run 15's detailed route (seven threads) ended clean after 86 minutes. On its extracted wires
the worst setup paths are ``scan_en`` into the store queue's scan enables (-67.4 ps), which
the flow's own constraints time at the core clock and sign-off's functional mode does not.

.. list-table:: Detailed route, extracted
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Skew SS / FF (ps)
     - Markers
   * - 13
     - -75.2
     - -49.5
     - -36.3
     - 134.7 / 143.2
     - 0
   * - 15 (commit ``3b20916``)
     - -67.4
     - -23.2
     - -7.8
     - 54.6 / 39.4
     - 0

Between registers the worst path runs from the high instruction memory into the scalar
datapath (``u_fetch.u_imem_high.u_macro`` to ``u_scalar.s_value[43]``), and the worst hold from
the fetch hold register into the same datapath (-7.8 ps). The repair on these wires was
started with the slice's, after the change to its detailed route above.

Run 15's repair resized and added cells for setup and hold (274 new, resized or moved cells;
531 nets to route again and 1,214 beside them), and its detailed route stopped in its second
iteration on a scan enable without an access point::

   [ERROR DRT-1231] Pin u_load.return_data\[176\]$_DFF_P_/SE does not have access point

The retry within the session (see ``lane_slice_route``) began at 8,135 markers instead of
5,358 and was stopped with the slice's. The repair now legalizes its new and resized cells a
site clear of every other cell (commit ``32cd5dc``), and was started again.

With the new cells a site clear of the rest, control's repair route stopped again in its second
iteration at the same pin (``u_load.return_data[176]``, scan enable), after 5,065 markers in
its first. The padding was taken out again; as on the slice (``lane_slice_route``), the retry
has to start a new session from the unrouted database.

Run 15's repair routed in a new session
---------------------------------------

The repair stage now writes its database before the detailed route, and a new session routes
again from it with the wires off around each recorded pin's cell (``route_retry.tcl``). The
repair's first session stops at the same pin at a fixed thread count, so the retry was started
directly from run 15's unrouted repair database with that pin's cell
(``u_load.return_data[176]``) recorded, which is the step that ``make`` takes after the stop.
The wires came off 12 nets around the register, and the route went past the pin and ended clean
after five iterations (5,392, 494, 272, 11 and 0 markers; 39 minutes of route at seven threads,
45 minutes for the session), with no antenna violation.

.. list-table:: Repair on the routed wires and final layout, extracted (commit ``846fa05``)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Skew SS / FF (ps)
     - Cells
     - Markers
   * - Detailed route
     - -67.4
     - -23.2
     - -7.8
     - 54.6 / 39.4
     - 34,214
     - 0
   * - Repair, routed
     - -9.2
     - +1.0
     - +3.0
     - 54.9 / 39.6
     - 34,470
     - 0

The worst setup path left is an input, ``st_s0_data[16]`` into ``u_store.staged_data[16]``
(-9.2 ps, -15.7 ps in all at SS), under the flow's port budget; between registers every path
meets timing, and hold meets at FF by 3.0 ps. The ``scan_en`` paths into the store queue's scan
enables, -67.4 ps before, are met after the repair's resizing. Fill, GDS (154 cells; the
instruction memories stay black boxes) and the partition views (abstract, and Liberty at SS,
TT and FF, each in a session of its own) were then written from it, and the whole sign-off run
started on that final layout.

Run 15's first whole sign-off run and the threshold-swap stage
--------------------------------------------------------------

Sign-off (``signoff run signoff/control.toml -j 7 --record``, commit ``9cd1343`` databases) on
that final layout passed 23 checks, among them DRC, LVS, equivalence, the IR drop, the grid,
the bench, gate-level simulation and coverage. Structure, electrical and clocks now pass, and
failed only because their pending rows had nothing left to cover, so those rows were removed.
Slack stayed open with two misses in the functional mode at SS: the output
``mv_s3_addr_a[0]`` by -11.1 ps and the input ``st_s0_data[16]`` by -0.012 ps; hold met at FF
by +0.04 ps.

Sign-off places its port budgets at the register whose clock arrival lies nearest the mean,
measured on its own extraction, and the flow does the same on its own: here the two chose
registers 9.2 ps apart (``mv_s1_imm[0]`` at 442.0 ps against ``u_store.entry_data[0][248]`` at
451.3 ps), so the flow read that output at -1.9 ps and the input at -9.2 ps. A new stage after
the repair (``flow/common/eco.tcl``, commits ``9fa68f3`` and ``60851d0``) swaps threshold flavours only, which
the kit draws alike but for the implant, aiming 15 ps beyond zero, so that no wire changes and
no router runs. The resizer's move also took five larger sizes, which the stage puts back; a
first version that only checked the footprints stopped on them, as meant, and a version that
swapped outside the global router's incremental mode crashed in the router's net callback.
Control took 24 swaps (SLVT 8.28% of cells): -3.3 ps from ``scan_en`` into a clock gate's scan
enable, which only the flow's constraints time, +16.1 ps between registers, and hold +3.0 ps;
on the final layout's extraction -1.9 ps and hold +2.5 ps. The views were written again and
the second whole sign-off run started on them.

The second sign-off run was stopped after its LVS check found 70 of 35,353 nets open, each at
a cell that the threshold-swap stage had swapped or put back (``output11532``, ``input10423``
and others): that stage ended the global router's incremental mode after the swaps, and its end
routed the swapped cells' nets again and took their detailed wires off (70 nets without wires in
``5_5_eco.odb``, none in ``5_4_repair.odb``, counted in a scratch session). A swap alone keeps
the wires (a scratch session swapped ``output11532`` and read its net's wire afterwards). The
stage now fails if the number of nets with wires changes, and it did, on both partitions, with
the mode left open (35,151 nets with wires before, 35,081 after on control): the resizer's own
timing updates route the changed nets too. So the stage now makes its own swaps: while the
worst setup path at SS lies within 15 ps, every cell on its data path with an SLVT flavour takes
it (an endpoint with none left is passed over), and then, since sign-off read hold 3 ps below
the flow, every swapped cell on a path below 3 ps of hold at FF takes its own master again.

On control that took 56 paths and 163 swaps, 6 of them taken back for hold: +6.6 ps (the inputs
``st_s0_data[33]`` and ``[35]`` into the store staging registers, with no cell left to swap),
+16.2 ps between registers, hold +3.0 ps, SLVT 8.66% of cells, and every net kept its wires.
Fill, GDS, views and the whole sign-off run followed on it.

The second whole sign-off run on that layout passed setup in both modes, and found hold at FF
missed by 0.19 ps at one input (``st_s2_data[24]`` into ``u_store.staged_data[216]``); it was
stopped after its slack check for the change below, with LVS, equivalence, electrical, clocks
and the rest of its checks up to then passing.

The slice's sign-off run on its own threshold-swapped layout (``lane_slice_route``) missed
setup at an input by 6.4 ps that the flow read as met by more than 18 ps. The cause is in the
flow's order of work: each routed stage read the constraints before the extraction, so
``at_mean_arrival`` measured the clock tree without its wires when it chose the register at
which the port budgets sit. Sign-off reads the parasitics first. The ECO and final stages now
read the extraction first (commit ``d5040e0``); the repair stage before them still reads its
constraints first, and the ECO stage takes the ports from there.

With the budgets placed on the extracted tree, control's ECO stage took 22 paths and 136 swaps:
+16.2 ps at SS and hold +0.5 ps at FF (its floor is the worst hold before the swaps when that is
under 3 ps), SLVT 8.60% of cells. Fill, GDS, views and a third whole sign-off run followed.

Third whole sign-off run, on the final layout
---------------------------------------------

``signoff run signoff/control.toml -j 5 --record`` on the final layout after the ECO stage of
commit ``d5040e0``::

   SIGNOFF OPEN control (not signed off): 26 passed; open: slack

Every check but slack passed, among them DRC, routing, LVS, equivalence, structure, electrical,
clocks, the IR drop, the grid, the bench, gate-level simulation, coverage and mutants. Setup
met in both modes (+14.5 ps at SS); hold at FF missed by 0.19 ps at one input in both modes
(``st_s2_data[24]`` into ``u_store.staged_data[216]``), which the flow read at +0.3 ps. The ECO
stage takes swaps back for hold only where it made them; a swap to a slower flavour on such a
path, where setup allows, is its next step.

Hold mended by slower flavours
------------------------------

Control's miss, 0.19 ps of hold at ``st_s2_data[24]``, lies on a path where the ECO stage had
made no swap, so it had nothing to take back. The stage (commit ``62b6acd``) now works each
path below its hold floor at FF (3.0 ps) in two steps: it first takes back its own SLVT swaps
on the path, and then gives each other cell on it the next slower flavour (SLVT to LVT, LVT to
RVT) wherever setup at SS through that cell keeps 10 ps. It judges setup under the functional
mode's case analysis, as sign-off does, so ``scan_en`` paths take no swaps.

On run 15's repaired layout it took 22 setup paths and 135 SLVT swaps, took one back for hold
and slowed 191 cells: +16.2 ps at SS between registers and hold +3.0 ps at FF, 34,470 cells,
SLVT 8.6% of cells, utilization 19.75%, skew 54.9 ps at SS and 39.6 ps at FF. The final layout
reads +6.0 ps at the flow's worst path, ``scan_en`` into a clock gate's scan enable, which only
the flow times.

Fourth whole sign-off run
-------------------------

``signoff run signoff/control.toml -j 3`` on that final layout (commit ``62b6acd`` databases,
not recorded)::

   SIGNOFF FAIL control (not signed off): 27 passed

Every check passed, slack among them (setup +16.2 ps at SS, hold +1.44 ps at FF, 24,446 timed
endpoints); the run failed only because the pending row ``control:slack`` had nothing left to
cover, so it was removed. The recorded run with that row out had not ended when that machine
was replaced; the next section rebuilds control.

Run 16: rebuilt on a new machine
--------------------------------

The machine was replaced with the build folder empty, and control was built again from the
committed scripts (``make LEVEL=control route THREADS=7``, commit ``865880f``; the stage inputs
are run 15's but for the ECO stage's hold floor, which is now 6.0 ps at FF, since flat timing
reads hold inside a block 4 to 6 ps worse than the block alone). Every stage up to the ECO
repeated run 15's figures exactly at the same thread count, and the repair's first session
stopped at the same scan enable (``u_load.return_data[176]``, DRT-1231), whose retry routed
clean.

.. list-table:: Run 16 (extracted from the detailed route on)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Between registers (ps)
     - Hold (ps)
     - Markers
     - Minutes
   * - Placement
     - -2.5
     -
     - 0.0
     -
     - 3.2
   * - Clock tree and repair
     - +2.0
     -
     - +5.3
     -
     - 5.5
   * - Global route and repair
     - -27.1
     -
     - -15.1
     -
     - 6.0
   * - Detailed route
     - -67.4
     - -23.2
     - -7.8
     - 0
     - 43.3
   * - Repair on the routed wires, after one retry
     - -9.2
     - +1.0
     - +3.0
     - 0
     - about 12, then 23.2
   * - ECO (threshold swaps, hold by slower flavours)
     - +6.0
     - +16.2
     - +6.0
     - 0
     - 2.2

The detailed route took 43.3 minutes against run 15's 86 at the same seven threads, on a
faster machine. The ECO stage took 22 setup paths and 133 SLVT swaps, took 3 back and slowed
649 cells for hold (191 at run 15's 3.0 ps floor): 34,470 cells, SLVT 8.59% of cells,
utilization 19.75%, skew 54.9 ps at SS and 39.6 ps at FF. The worst path of the final layout,
+6.0 ps, is ``scan_en`` into a clock gate's scan enable, which only the flow times.

Run 16's whole sign-off runs
----------------------------

``signoff run signoff/control.toml -j 7 --record`` on the final layout (commit ``453daa5``
scripts, the ECO stage without a slew guard)::

   SIGNOFF FAIL control (not signed off): 26 passed; failed: electrical

Six pins broke the 320 ps slew limit at SS in both modes (worst ``_24024_/A`` at 332.7 ps), all
on the net of ``u_cross.arrived_data[21]``, whose flop the ECO stage had given a slower flavour
for hold. Slack passed (setup +10.57 ps at SS, hold +2.92 ps at FF). The ECO stage now takes back
a slowing swap that adds a slew miss, and fails if it ends with more misses than it began with
(zero here). Run again, it slowed 648 cells instead of 649, with the same slack in the flow
(+16.2 ps between registers, hold +6.0 ps).

The second run, with the control unit bench as an extra bench (``runs/signoff_mutants.rst``),
on that final layout (databases of commit ``453daa5``, recorded)::

   SIGNOFF PASS control: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +10.57 ps at SS and hold +2.92 ps at FF over 24,446 timed endpoints, 24.15 mW, every
check passed: electrical, DRC, LVS, routing, equivalence, gate-level simulation, coverage and
mutants (30 of 30, and 20 of 20 in control logic) among them. Hold at sign-off again read some
3 ps below the flow's (6.0 ps), which the 6.0 ps floor allows for.

Run 16 rebuilt on another machine
---------------------------------

The machine was replaced again with the build folder empty. ``make LEVEL=control route
THREADS=7`` (commit ``78bc0b7`` scripts, whose control stages equal ``453daa5``'s), beside the
slice's rebuild, repeated run 16 at every stage: -67.4 ps and hold -7.8 ps on the detailed
route, one retry of the repair, +16.2 ps between registers and hold +6.0 ps after the ECO
stage, 34,470 cells. ``signoff run signoff/control.toml -j 8 --record`` on that final layout
(commit ``0ad32fe``)::

   SIGNOFF PASS control: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +10.57 ps at SS and hold +2.92 ps at FF over 24,446 endpoints, as run 16's.

Run 17: a driver for every output port
--------------------------------------

The fifth top build's LVS found control's tied AXI4 fields (``axi_araddr[0]`` to ``[3]``, length,
size and burst bits) and the load data bits above the lanes on shared nets. Synthesis maps
constants with one tie cell, and ``remove_buffers`` joins equal outputs. The legalize stage now
moves every further port of a shared net onto a net of its own: 231 ports here, 230 of them on a
tie cell of their own at the port. A first try behind BUFx2 cells from the one tie net read
4.3 ns of slew at 221 buffer inputs on the routed layout; a tie cell a port mends it. The final
stage renames a net that keeps a moved port's name (``axi_arburst[1]`` and ``axi_rready`` here).
The first try also met a fault of the repair's make rule: with no stopped pin, its first route
succeeded and the rule still failed, since the retry loop's ``exit 1`` stood outside the
alternative.

.. list-table:: Run 17 (commit ``6cf4501`` scripts, 7 threads)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - 4_3_place
     - -25.0
     - +0.5
     - 29,866
   * - 5_2_grt
     - -20.5
     - -2.4
     - 34,319
   * - 5_3_drt
     - -68.9
     - -5.2
     - 34,319
   * - 5_4_repair (one retry, no marker left)
     - -45.9
     - +2.7
     - 34,500
   * - 5_5_eco (203 SLVT swaps, 530 cells slowed for hold)
     - +9.1 (+16.5 between registers)
     - +3.2
     - 34,500

SLVT is 8.79% of cells, utilization 19.72%, skew 66.6 ps at SS and 51.7 ps at FF. The ECO stage
left several load return registers at +3.2 to +3.9 ps of hold with no cell left to slow, under
its 6 ps floor.

``signoff run signoff/control.toml -j 3`` on that final layout, with ``scan_en`` now timed in
the shift mode, had ended these checks at commit time::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst ld_s3_data[2]$_DFFE_PP_/D 0.3211 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

Lock, design, size, structure, equivalence, placement, bench, rtl, coverage, crossings, LVS,
grid, power, parasitics, slack, corners, clocks, constrained and sdc pass: setup +13.0 ps at SS
and hold +3.2 ps at FF, in both modes. DRC, gate-level simulation and mutants had not ended.
The one slew miss is 1.1 ps over, on a net whose driver has an SLVT flavour; the ECO stage
swaps drivers only for setup, and does not yet take the flavour for a slew miss.

Run 18: slew stage on the routed wires
--------------------------------------

Run 17's database from the clear stage on, through the new slew stage (``flow/common/slew.tcl``,
commit ``61b7e7d``, 7 threads). The first round swapped 21 drivers to SLVT and split three nets
(``scalar_source[11]``, ``_13418_`` and ``_14587_``) under 5 buffers. Its first route stopped on
DRT-1231 at ``u_scalar.u_regfile.registers[6][16]/SE``, and the retry in a new session routed
clean. One pin then read 320.2 ps, on an AND2x2 net of 23 loads whose wires the reroute of its
neighbours had changed, so a second round split it::

   slew: 1 pins over 320.0 ps after round 1: _31897_/A
   slew: _13421_ split, 23 loads
   slew: 2 buffers on 1 nets, wires taken off 3 changed nets and 9 neighbours' nets
   slew: no pin over 320.0 ps at SS or FF

.. list-table::
   :header-rows: 1

   * - Final layout
     - Run 17
     - Run 18
   * - Setup between registers at SS (ps)
     - +16.5
     - +16.1
   * - Setup overall at SS (ps)
     - +9.1
     - +9.7
   * - Hold at FF (ps)
     - +3.2
     - +3.4
   * - Pins over the slew limit, flow's extraction
     - 1
     - 0
   * - Cells
     - 34,500
     - 34,507
   * - Utilization
     - 19.72%
     - 19.73%

Sign-off on run 18
------------------

The views were written one corner to a session, and ``signoff run signoff/control.toml -j 4
--record`` ran on the final layout (scripts of commit ``957f13f``)::

   SIGNOFF FAIL control (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row control:electrical: remove the row

Every slew, capacitance and fanout item passed, so run 17's slew miss is gone and its pending
row is removed. Setup is +12.6 ps at SS and hold +3.3 ps at FF, the drop 0.16% on VDD and
0.14% on VSS at 24.0 mW, and DRC, LVS, routing, gate-level simulation, coverage and mutants
passed. The electrical check was then run again alone without the row (see below).

``signoff run signoff/control.toml --only electrical -j 2`` on the same layout, after the row's
removal::

   PASS  electrical   13 of 13 items passed
   SIGNOFF PARTIAL control (not signed off): 1 passed; not run: lock, design, bench, ...

The whole run above and this one together cover every check of run 18's sign-off; a single
whole run without the row has not been made.
