Design review
=============

The plan was reviewed before design work against the requirements alone,
looking for cases that break it: ordinary operation, limits and errors, mode
changes, and the area, pin, timing and power budgets. Each row gives the
failing case, the fix that is now in the specification, and the bench run
(``+test=NAME``) or flow run that covers it. Bench runs are named as in
``design.json``, and flow runs as in ``runs/``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rotates R1 and R2 issue back to back, and a stall freezes the slices
       while R1's result sits in the top register. The top register runs on
       and takes R2's result, so R1's destination reads R2. Freezing
       everything instead hangs the core, because the late load data that
       ends the stall could not arrive.
     - serious
     - The stall is a bubble that each stage meets in turn. The top register
       freezes through its own register on the stall bit (DR-15 corrects the
       cycle). The AXI
       channels, load count, return path and SRAM output registers never
       freeze.
     - Bench runs ``rotate`` (back-to-back rotates with late global data)
       and ``spad`` (a stall on every cycle of a load's pipeline)
   * - DR-2
     - Loads L1 to L4 issue with none returned, and L5 and L6 follow. With a
       stall that acts two cycles late both reach AR, six outstanding against
       four. A busy AW channel also let a later store overwrite a waiting one.
     - serious
     - Stall causes are decided in D for the instruction being decoded,
       counting loads and stores already in S, B and X. Stores wait in a
       three-entry AW and W queue.
     - Bench run ``gload``, with an assertion on outstanding AR at the port
       and a stretch of AWREADY low
   * - DR-3
     - A load triggered in X with its address from the scalar address
       generator passes the output bank, the slice input register and the
       SRAM before its result register: five cycles against three.
     - serious
     - Address generators are read and advanced in D, and the address
       travels with the move. A scalar write to an address generator is seen
       two instructions later.
     - Bench run ``spad`` (latency exactly 3, address generator hazard)
   * - DR-4
     - The 4 x 4 complex equalization needs 64 multiply-adds, 72 loads and
       273 moves a vector, about 70 cycles with four moves, or 29
       multiply-adds a cycle against 32.
     - serious
     - ``mac`` and ``msc`` operations with four accumulators in the unit, and
       a bank B trigger and result port on the second address generator.
     - Bench run ``workload``: its FIGURE lines, held to 1.0 multiply-add and
       16 bits per lane per cycle by the sign-off goals
   * - DR-5
     - A scalar-to-lane move in slot 2 reaches the slice a cycle later and
       needs slice bus 2, which the next instruction's own slot-2 move
       holds.
     - serious
     - A cross move lands in a port register on the receiving side and uses
       only the sending bus.
     - Bench run ``cross``
   * - DR-6
     - A load is accepted on AR and ``rst_n`` falls before its data. After
       release the master takes the stale beat and its count wraps, and a
       store whose data beat was never sent holds the shared write channel.
     - serious
     - The AXI master drains during reset (completes accepted writes,
       discards earlier responses) and leaves reset last.
     - Bench run ``core_reset``
   * - DR-7
     - A 5 ns core reset is shorter than a ring period, so the ring side could
       answer an error while the core side, already out of reset, still acted
       on the held request.
     - serious
     - The ring domain decides on a flag that ``rst_n`` sets asynchronously
       and that clears two ring edges after control's release. The core side
       acts only on a request that rises after its own reset.
     - Bench run ``ring`` (requests around a short core reset at several
       phases, and a ring access in the first ring cycle after each reset)
   * - DR-8
     - Stop with three loads outstanding left data in the return buffers and
       a count that the next program inherited, and a program load into the
       single-ported instruction memory had no free cycle while fetch ran.
     - serious
     - Stopped means drained. Program load and window writes are accepted
       only while stopped, and answered with an error otherwise.
     - Bench runs ``stop`` and ``ring``
   * - DR-9
     - At 490 um wide, control is 21 um tall, and the turned instruction
       memories with halos fill that height over 172 um, leaving no rows for
       the sequencer, the output banks or hold buffers above slices 1 and 2.
     - serious
     - Control is centred over the slices, slices 2 and 3 mirrored, and
       slice control ports on the 60 um nearest the die centre. Turned, the
       memories' pins have no access for the router, so they stand upright
       at control's two ends facing the rows, and their 84 um set control's
       height (460.5 x 90.7 um), which puts it at about 20% instead of 54%.
     - Runs ``control_place`` and ``control_route`` (overflow at 35 um, no
       pin access turned, global route without overflow upright) and the top
       floorplan, whose script checks that every slice control port lies
       under control
   * - DR-10
     - The top's supplies were M7 to M9 only, but about 9,000 top cells stand
       in the strip, channels and corners with no followpins, so the supply
       and grid checks fail.
     - serious
     - Rails and M5 and M6 straps in every top-only area, and a strip of
       about 32 um until the global route measures it.
     - Top placement and global route with no unconnected supply and no
       overflow in the strip (not yet run)
   * - DR-11
     - The load was counted to the socket and the rotate to the in register,
       two counting rules for latency.
     - minor
     - One rule: a result is usable by the move L instructions after the
       trigger.
     - The reference model and the bench use the one latency table
       (``isa``, ``spad``, ``rotate``, ``cross``)
   * - DR-12
     - A load after a store to the same address could return old data,
       because AXI4 does not order reads against writes.
     - minor
     - A load waits until every earlier store has its write response.
     - Bench run ``gload`` (store followed at once by a load of the same
       address)
   * - DR-13
     - Holding every clock gate's test enable at 1 in the flow leaves shift
       paths untimed and unrepaired, because OpenSTA passes no edge through
       such a gate.
     - minor
     - The flow's constraints and the sign-off shift mode leave ``scan_en``
       free and time it, and only the sign-off functional mode holds it at 0.
     - The flow's shift-mode timing report after the clock tree, with no
       unclocked register (not yet run)
   * - DR-14
     - A lane-to-scalar cross move in X lands in the slice's flag register at
       the end of X and in control's input register one cycle later, when the
       instruction two after the trigger is already in S. A latency of 2, as
       first planned, cannot be met with registered partition boundaries.
     - serious
     - The lane-to-scalar latency is 3. Scalar-to-lane moves keep a latency
       of 2, because their value rides in the next issued move bundle.
     - Bench run ``cross`` (reads exactly at latency 3)
   * - DR-15
     - The fix of DR-1 froze the top register three cycles after D, one
       cycle after the slices. Rotate R1 issues, R2 follows, and a bubble
       comes after R2. The slice's in register freezes in the bubble's X
       cycle while the top register, one cycle later, passes R2 on, so R1's
       destination three instructions later reads R2. A cycle model of every
       freeze cycle from zero to five found only one that works.
     - serious
     - The out register, the top register and the in register are one
       pipeline and freeze in the same cycle, the bubble's X cycle, two
       cycles after D.
     - Bench run ``rotate``; the top's own unit test of the rotate network
       places a bubble at every position around back-to-back rotates

Second review
-------------

A second reading of the plan against the requirements gave six cases. Two of
them repeat findings above: the rotate network's top register freezing a cycle
after the slices is DR-15, and the lane-to-scalar latency with a stall in its
window is DR-14. The bench runs named there now place a stall at every offset
around back-to-back rotates and cross moves. The other four follow.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Memory holds 5 at P. A load of P is accepted on AR, and a store of 9
       to P follows in the next instruction. The plan let a store wait only
       for a free queue entry, so AW and W went out at once, and a memory that
       serves the write first returns 9 to the load.
     - serious
     - A store's address is not sent while any earlier load is in flight.
       Later loads already wait for the store's response.
     - Bench run ``gload``, with a memory that performs a write ahead of an
       earlier read still open
   * - DR-17
     - Loads Z, A and B of one bank trigger in three cycles in a row, and the
       slices freeze in the next. Three words are live, the frozen result
       register, the SRAM output register and the SRAM's one-cycle output,
       and the plan had two registers, so A or B was lost.
     - serious
     - The SRAM output register takes every read, and a hold register keeps
       the word that arrives while the slices are frozen. The result register
       takes the hold register first.
     - Bench run ``spad``, with one- and two-cycle stalls at every offset
       around three back-to-back loads in each bank
   * - DR-18
     - The AXI master's counts and queues must survive ``rst_n`` to drain,
       but ``rst_n`` was the only core reset, so nothing set them at
       power-up. A master that cleared itself after a quiet time instead
       withdrew a raised VALID and forgot open transfers when the memory
       stayed silent longer than that time.
     - serious
     - A power-on reset port, ``por_n``, alone clears the master. ``rst_n``
       only stops new requests and starts the drain, which keeps every raised
       VALID until it is accepted.
     - Bench run ``core_reset``, with the channels held off for about 80,
       150 and 300 cycles through a reset, and ``por_n`` released before
       ``rst_n`` at power-up. Random power-up state runs only with
       ``RANDOM_STARTS`` in ``tb/run.sh``, not in the sign-off bench check
   * - DR-19
     - Loads counted until read could not pass four unread, so code with
       four loads before its first read hung after ECO B's limit of three.
       Loads counted until their data returned let a fifth load's data
       overwrite an unread entry.
     - serious
     - Two counts. A load is in flight until its last R beat and stalls at
       the limit of four (three after ECO B), which always ends. At most four
       loads may be unread, and a load beyond that stops the core with its
       own error bit instead of stalling forever.
     - Bench runs ``gload`` (four loads read late with early data, and a
       fifth after one read) and ``errors`` (a fifth before the first read);
       control's unit bench
