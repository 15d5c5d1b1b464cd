Sibillini-VDSP specification
============================

Sibillini-VDSP is a transport-triggered vector DSP core with ``4 x LANES``
IEEE binary16 lanes, 24 in this build. It equalizes one subcarrier per lane
for the MIMO detector cluster of a small-cell baseband modem, and runs at
850 MHz in ASAP7.
A program is a sequence of 128-bit instructions, each holding four moves. A
move copies a value from a source port to a destination port over one of four
buses, and a move into a trigger port starts an operation. Code is
hand-scheduled against the fixed latencies in this document, in the manner of
the LordCore processor (LordCore, section IV).

The core is built at three levels. You will find the ports of every level and
the ring registers in the interface document; this document gives the
machine, its timing and its physical plan.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module and instances
     - Contents
     - SRAMs
   * - Lane slice
     - ``lane_slice``, ``u_slice0`` to ``u_slice3``
     - ``LANES`` lanes: FP16 multiply-add with four accumulators, lane ALU,
       comparator and constellation slicer, 8 x 128-bit register file (two
       read ports, one write port), bus sockets, four-entry load return
       buffer, scratchpad banks A and B
     - 4 x ``fakeram_256x64``
   * - Control
     - ``control``, ``u_control``
     - Sequencer and move decoder, scalar datapath (16 x 32-bit register file,
       ALU, two address generators, guard registers), outstanding-load count,
       stall logic, 256-bit AXI4 master, configuration registers
     - 2 x ``fakeram_256x128``
   * - Top
     - ``vdsp``
     - Rotate-and-broadcast network, register ring slave, clock-domain
       crossings, reset synchronizers, two-stage pass-through pipeline
     - none

``LANES`` is set in ``rtl/vdsp_pkg.sv`` and is 6 in this build (see Sizing).
A slice's vector is ``16 x LANES`` bits, 96 here. Where this document gives a
width of 128 bits for a slice vector, it is the width at eight lanes. The
upper bits of each 128-bit scratchpad word are unused, and the lanes of slice
``k`` are numbered ``k x LANES`` to ``k x LANES + LANES - 1``.

Instruction format
------------------

An instruction is four 32-bit slots. Slot ``b`` sits in bits
``[32*b+31:32*b]`` and always travels on bus ``b``.

.. list-table:: Slot fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``gsel``
     - Guard select: 0 always true, 1 ``g0``, 2 ``g1``, 3 ``g2``
   * - 29
     - ``ginv``
     - Inverts the guard. ``gsel`` 0 with ``ginv`` 1 never executes.
   * - 28:24
     - ``dst``
     - Destination port (table below); 0 is no move
   * - 23:20
     - ``op``
     - Opcode of a trigger port, or the register index of a register file
       write port; 0 elsewhere. ``gld``, ``gst`` and ``rot`` have no
       operations and ignore ``op``.
   * - 19
     - ``imm``
     - 1 when the source is an immediate
   * - 18:0
     - ``src``
     - With ``imm`` 1, a signed 19-bit immediate. With ``imm`` 0,
       ``src[8:4]`` is the source port and ``src[3:0]`` a register index;
       ``src[18:9]`` is zero

A scalar destination receives the immediate sign-extended to 32 bits. A vector
destination receives its low 16 bits in every lane. A move whose guard is false
does nothing, and neither does a move with an unused port number, with a
source and destination in different domains, or with a source or socket that
its bus does not connect.

.. list-table:: Source ports
   :header-rows: 1

   * - Id
     - Name
     - Domain
     - Value
   * - 1
     - ``sr``
     - scalar
     - Scalar register ``src[3:0]``
   * - 2
     - ``salu``
     - scalar
     - Scalar ALU result
   * - 3
     - ``ag0``
     - scalar
     - Address generator 0, after the increments of this and every earlier
       instruction
   * - 4
     - ``ag1``
     - scalar
     - Address generator 1, as ``ag0``
   * - 5
     - ``xl0``
     - scalar
     - Lane-to-scalar port register, low word
   * - 6
     - ``xl1``
     - scalar
     - Lane-to-scalar port register, high word
   * - 16
     - ``vr``
     - vector
     - Vector register ``src[2:0]``
   * - 17
     - ``fma``
     - vector
     - Multiply-add result
   * - 18
     - ``valu``
     - vector
     - Lane ALU result
   * - 19
     - ``vcmp``
     - vector
     - Comparator and slicer result
   * - 20
     - ``spa``
     - vector
     - Bank A load result
   * - 21
     - ``spb``
     - vector
     - Bank B load result
   * - 22
     - ``lrb``
     - vector
     - Oldest unread entry of the load return buffer; the read removes it
   * - 23
     - ``rot``
     - vector
     - Rotate network result
   * - 24
     - ``xin``
     - vector
     - Scalar-to-lane port register

.. list-table:: Destination ports
   :header-rows: 1

   * - Id
     - Name
     - Domain
     - Action
   * - 1
     - ``sr``
     - scalar
     - Writes scalar register ``op``
   * - 2
     - ``salu.a``
     - scalar
     - ALU operand
   * - 3
     - ``salu.t``
     - scalar
     - ALU trigger, operation ``op``
   * - 4
     - ``grd``
     - scalar
     - Writes bit 0 of the value to guard ``g[op]`` (``op`` 0 to 2; other
       values do nothing)
   * - 5
     - ``ag0``
     - scalar
     - ``op`` 0 writes the address, 1 the step
   * - 6
     - ``ag1``
     - scalar
     - As ``ag0``
   * - 7
     - ``gld``
     - scalar
     - Global load trigger; the value is the byte address
   * - 8
     - ``gsa``
     - scalar
     - Global store address
   * - 9
     - ``jmp``
     - scalar
     - ``op`` 0 jumps to the value, ``op`` 1 halts
   * - 10
     - ``xs``
     - scalar
     - Cross move into the lanes: the low 16 bits go to every lane of ``xin``
   * - 11
     - ``rotc``
     - scalar
     - Rotate control: ``[4:0]`` amount, ``[5]`` mode (0 rotate, 1 broadcast)
   * - 12
     - ``mbox``
     - scalar
     - Mailbox, read by the ring
   * - 16
     - ``vr``
     - vector
     - Writes vector register ``op[2:0]``
   * - 17
     - ``fma.a``
     - vector
     - Multiply-add operand a
   * - 18
     - ``fma.b``
     - vector
     - Multiply-add operand b
   * - 19
     - ``fma.t``
     - vector
     - Multiply-add trigger, operand t, operation ``op``
   * - 20
     - ``valu.a``
     - vector
     - Lane ALU operand
   * - 21
     - ``valu.t``
     - vector
     - Lane ALU trigger
   * - 22
     - ``vcmp.a``
     - vector
     - Comparator operand
   * - 23
     - ``vcmp.t``
     - vector
     - Comparator and slicer trigger
   * - 24
     - ``spa``
     - vector
     - Bank A trigger: ``op`` 0 loads, 1 stores the value
   * - 25
     - ``spb``
     - vector
     - Bank B trigger, as ``spa``
   * - 26
     - ``rot``
     - vector
     - Rotate trigger; the value enters the network
   * - 27
     - ``gst``
     - vector
     - Global store trigger; the value is stored at ``gsa``
   * - 28
     - ``xl``
     - vector
     - Cross move into control. ``op[3]`` 0 sends the most significant bit
       of every lane, 1 sends lane ``op[2:0]`` of each slice

Bus connections
---------------

Scalar moves run on the four 32-bit buses in control, each of which connects
every scalar source and destination. The vector buses in each slice are 128
bits wide. Each is driven by six unit outputs, plus the immediate, and read by
eight sockets.

.. list-table:: Vector bus connections
   :header-rows: 1

   * - Bus
     - Sources
     - Sockets
   * - 0
     - ``vr`` (read port 0), ``fma``, ``valu``, ``spa``, ``lrb``, ``xin``
     - ``vr``, ``fma.a``, ``fma.t``, ``valu.t``, ``vcmp.a``, ``spa``, ``gst``,
       ``xl``
   * - 1
     - ``vr`` (read port 1), ``fma``, ``valu``, ``vcmp``, ``spb``, ``rot``
     - ``vr``, ``fma.b``, ``fma.t``, ``valu.a``, ``vcmp.t``, ``spb``, ``rot``,
       ``xl``
   * - 2
     - ``vr`` (read port 0), ``fma``, ``valu``, ``spa``, ``spb``, ``rot``
     - ``vr``, ``fma.b``, ``fma.t``, ``valu.t``, ``vcmp.t``, ``spa``, ``spb``,
       ``gst``
   * - 3
     - ``vr`` (read port 1), ``fma``, ``vcmp``, ``spa``, ``lrb``, ``xin``
     - ``vr``, ``fma.a``, ``fma.t``, ``valu.a``, ``valu.t``, ``vcmp.a``,
       ``spb``, ``rot``

When moves of one instruction meet on one resource, the lowest-numbered slot
wins and the others do nothing. This holds for two moves into one socket, two
writes to the vector register file, two triggers of one scratchpad bank (a
load and a store included), two global stores, two cross moves and two writes
of one scalar register. Buses 0 and 2 share vector read port 0, and buses 1
and 3 share read port 1. When both buses of a port read ``vr``, both receive
the register named by the lower bus. Two reads of ``lrb`` in one instruction
receive the same entry and remove it once.

Operations
----------

A trigger uses the operands moved in the same instruction or earlier. The unit
copies them when it starts, so a later operand move does not change an
operation in flight. A result port holds its value until the next result of
its unit replaces it.

Multiply-add
~~~~~~~~~~~~

Every operation rounds once, to nearest with ties to even, as a fused
multiply-add. Subnormal numbers are kept. Any NaN result is the quiet NaN
``0x7E00``. An exact zero sum is +0, except that two zero terms of negative
sign give -0. Overflow gives infinity of the right sign. After ECO A, an
overflow of finite operands gives plus or minus 65504 instead, with the sign
of the result, and an infinite operand still gives infinity. The products below
are exact, and where a row has no addend the addend is -0, so that the product
alone is rounded.

.. list-table:: ``fma.t`` operations
   :header-rows: 1

   * - ``op``
     - Name
     - Result
   * - ``00nn``
     - ``mac``
     - ``acc[n] = acc[n] + a * t``; the result port receives the new ``acc[n]``
   * - ``01nn``
     - ``msc``
     - ``acc[n] = acc[n] - a * t``
   * - ``10nn``
     - ``macz``
     - ``acc[n] = a * t``
   * - ``1100``
     - ``mul``
     - ``a * t``
   * - ``1101``
     - ``add``
     - ``a + t``
   * - ``1110``
     - ``fma``
     - ``a * t + b``
   * - ``1111``
     - ``fms``
     - ``b - a * t``

The four accumulators belong to the unit and are read and written in its last
stage, so that a ``mac`` may follow another on the same accumulator in the
next instruction.

Lane ALU
~~~~~~~~

The lane ALU works on 16-bit lanes. Shifts use ``t[3:0]``. The FP16 minimum
and maximum return the number when one operand is a NaN, ``0x7E00`` when both
are, and order -0 below +0.

.. list-table:: ``valu.t`` operations
   :header-rows: 1

   * - ``op``
     - Result
     - ``op``
     - Result
   * - 0
     - ``a + t``
     - 8
     - FP16 minimum
   * - 1
     - ``a - t``
     - 9
     - FP16 maximum
   * - 2
     - ``a & t``
     - 10
     - ``t`` with its sign cleared
   * - 3
     - ``a | t``
     - 11
     - ``t`` with its sign inverted
   * - 4
     - ``a ^ t``
     - 12
     - signed minimum
   * - 5
     - ``a << t``
     - 13
     - signed maximum
   * - 6
     - ``a >> t`` (logical)
     - 14
     - ``a & ~t``
   * - 7
     - ``a >> t`` (arithmetic)
     - 15
     - ``t``

Comparator and slicer
~~~~~~~~~~~~~~~~~~~~~

A comparison gives ``0xFFFF`` when true and ``0x0000`` when false. The FP16
comparisons follow IEEE 754: a NaN compares unequal to everything and -0
equals +0. The slicer maps ``t`` to the nearest level of a pulse-amplitude
constellation with odd levels, where the largest level ``L`` is 1, 3, 7 or 15.
The result is ``min(2 * floor(|t| / 2) + 1, L)`` as FP16, with the sign bit of
``t``. Infinity and NaN give ``L``. Operand ``a`` is not used by the slicer.
Opcodes 10 to 15 give zero.

.. list-table:: ``vcmp.t`` operations
   :header-rows: 1

   * - ``op``
     - Result
     - ``op``
     - Result
   * - 0
     - FP16 ``a == t``
     - 4
     - slice, ``L`` = 1
   * - 1
     - FP16 ``a != t``
     - 5
     - slice, ``L`` = 3
   * - 2
     - FP16 ``a < t``
     - 6
     - slice, ``L`` = 7
   * - 3
     - FP16 ``a <= t``
     - 7
     - slice, ``L`` = 15
   * - 8
     - int16 ``a == t``
     - 9
     - signed int16 ``a < t``

Scalar ALU
~~~~~~~~~~

Shifts use ``t[4:0]``. Comparisons give 1 or 0.

.. list-table:: ``salu.t`` operations
   :header-rows: 1

   * - ``op``
     - Result
     - ``op``
     - Result
   * - 0
     - ``a + t``
     - 8
     - ``a == t``
   * - 1
     - ``a - t``
     - 9
     - ``a != t``
   * - 2
     - ``a & t``
     - 10
     - signed ``a < t``
   * - 3
     - ``a | t``
     - 11
     - unsigned ``a < t``
   * - 4
     - ``a ^ t``
     - 12
     - signed ``a >= t``
   * - 5
     - ``a << t``
     - 13
     - unsigned ``a >= t``
   * - 6
     - ``a >> t`` (logical)
     - 14
     - signed minimum
   * - 7
     - ``a >> t`` (arithmetic)
     - 15
     - signed maximum

Scratchpad
~~~~~~~~~~

Each slice holds bank A (channel matrices) and bank B (received symbols and
soft outputs), each 256 words of 128 bits built from two ``fakeram_256x64``
macros, lanes 0 to 3 in one and 4 to 7 in the other. Address generator 0
gives the address of every bank A trigger and address generator 1 that of
every bank B trigger. The same address is used in all four slices, so one
load reads 512 bits. An address generator is read in D and advances by its
step, modulo 256, after each executed trigger of its bank. Because each bank
has one port, a store and a load of one word can never meet in a cycle, and a
load in the instruction after a store of the same word returns the stored
value.

Rotate and broadcast
~~~~~~~~~~~~~~~~~~~~

A ``rot`` trigger sends its value, all ``N = 4 x LANES`` lanes, into the
network in the top level, with the mode and amount of the last ``rotc`` write
that its D stage saw. Rotate gives lane ``j`` the input of lane
``(j + amount) mod N``. Broadcast gives every lane the input of lane
``amount mod N``.

Global memory
~~~~~~~~~~~~~

A global load moves 64 bytes from the modem's shared memory into the load
return buffer of every slice, bytes ``16*k`` to ``16*k+2*LANES-1`` to slice
``k``, lane by lane with the low byte first. The other bytes of each 16 are
not read, and a store writes them as zero. A load is one AXI4 read burst of
two 32-byte beats. A global store writes the 512
bits of a ``gst`` move at the address in ``gsa``, which then advances by 64.
Address bits 5:0 are ignored. An access is issued only inside its memory
window (``RD_BASE`` and ``RD_LIMIT`` for loads, ``WR_BASE`` and ``WR_LIMIT``
for stores). It is inside when its line address (bits 5:0 zero) is at least
the base and below the limit, as the registers hold them. Outside it, the
access is not issued, the status shows the window error and the core stops.
A read or write response other than OKAY sets its error bit in the status and
stops the core, and the data of such a read is still delivered.

A load is in flight from its issue until its last R beat arrives, and at
most four loads are in flight (three after ECO B). Its data then waits in one
of the four return buffer entries until an ``lrb`` read takes it. A program
may therefore have at most four loads issued and not yet read. A load issued
with four unread, in an instruction that reads no ``lrb``, could only go on
after a later instruction's read, so it is refused instead of stalled (the
interface document gives the outcome under Meeting requests). Every stall on
a load thus ends once the memory answers.

A load waits until every earlier store has its write response, and a store's
address is not sent while any earlier load is in flight, because AXI4 does not
order reads against writes. A load and a store in one instruction count the
load as the earlier. Stores wait in a three-entry queue that holds address
and data until both have been sent. The store data from the slices passes a
staging register on its way into the queue, so a store's address goes out on
AW three cycles after its data reaches control at the earliest.

Pipeline and latencies
----------------------

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - F
     - control
     - The PC addresses the instruction memory, which registers it.
   * - D
     - control
     - Decode from the SRAM output, guard evaluation, address generator read
       and advance, stall decision, and vector moves encoded per bus into the
       output bank above each slice
   * - S
     - control
     - Scalar moves complete
   * - B
     - top
     - Vector moves cross the north channel into the slice input register
   * - X
     - slice
     - Vector moves complete: source mux, bus, socket mux and socket register

S and B are the same cycle. Every partition output leaves a register and every
partition input enters one, so each crossing of the top is one flop-to-flop
path.

A latency of L means that the result can be the source of a move in the
instruction L after the trigger, counting issued instructions. The reference
model, the test programs and the hand-scheduled code use exactly these
figures. A move that reads a result earlier gets the previous one, except
that an ``lrb`` read waits for its load (see Stalls).

.. list-table:: Latencies
   :header-rows: 1

   * - Operation
     - Latency
     - Path
   * - FP16 multiply-add, add, multiply, multiply-accumulate
     - 3
     - operand capture, two stages, result register
   * - Lane ALU, comparator, slicer
     - 1
     - computed in the cycle after the trigger
   * - Vector register file write
     - 1
     -
   * - Scratchpad load, bank A or bank B
     - 3
     - SRAM read in X, SRAM output register, result register
   * - Rotate or broadcast
     - 3
     - slice out register, top register, slice in register
   * - Cross move, scalar to lanes (``xs``)
     - 2
     - rides in the next issued instruction's move bundle
   * - Cross move, lanes to scalar (``xl``)
     - 3
     - slice flag register, control input register
   * - Scalar ALU, scalar register write
     - 1
     -
   * - Guard, address generator, ``gsa`` or ``rotc`` write, seen in D
     - 2
     -
   * - Global load
     - 10
     - a stall if the data is later
   * - Jump, halt
     - 4
     - three delay slots

A write to an address generator in instruction ``i`` and a trigger of its
bank in instruction ``i+1`` meet in one cycle. The trigger uses the old
address, and the write wins over its advance. A ``gsa`` write and a ``gst``
in the next instruction meet in the same way. A jump in a delay slot of
another jump takes effect four instructions after its own issue, as the
pipeline gives.

Stalls
------

A stall is a bubble inserted at D. Control holds F and D in the cycle in which
a cause is seen, so that the stalled instruction issues nothing. Each later
stage freezes in the cycle in which the bubble reaches it: control's scalar
units one cycle later and the slices two cycles later. The rotate network's
top register sits between two slice registers of one pipeline, so it freezes
in the same cycle as the slices, two cycles after D, through a register of
its own on the stall bit. In each
partition the stall bit drives the clock-gate enables through its own buffer
tree. The AXI channels, the outstanding-load count, the load return path (R
register, ``ld_`` registers, return buffer writes) and the stall logic never
freeze. An SRAM's read data is valid only in the cycle after the read, so the
SRAM output register never freezes, and a hold register behind it keeps a
second read when a bubble arrives between them.

The causes, decided in D for the instruction being decoded, with the loads and
stores in S, B and X already counted, are:

- a global load when four loads are in flight (three after ECO B), or when
  any store still waits for its write response;
- a global store when the store queue has no free entry;
- a move that reads ``lrb`` before the data of the oldest unread load is in
  the slices' return buffers.

A read of ``lrb`` with no load issued and unread does not stall. It returns
the entry at the read pointer, which holds the data of the last load that used
it (zero after reset), and leaves the pointer where it is.

Running, stopping and programming
---------------------------------

After reset the core is stopped, with empty memory windows. Reset clears the
control state (sequencer, counts, queues, pointers, configuration registers,
guards, address generators, ``gsa`` and ``rotc``, the last two to zero) but
not data: the scalar and vector register
files, the accumulators, the socket registers and the scratchpads are
undefined until written, so a program opens an accumulation with ``macz``. You load a program
through the ring into the instruction memory, set the windows and the start
PC, and write START. Fetch then begins at ``START_PC``. A STOP write, a halt
move, a window error or an error response ends fetch at an instruction
boundary. The instructions already past D and the outstanding loads and
stores complete. The return buffers and counts then clear, and only then does
the status show stopped. Loads not yet read are thus discarded, so resume a
program only at a point where no load is unread. Writes of guards, address
generators, ``gsa`` and ``rotc`` by instructions past D land during the
drain, so the first instructions after START see them at once. The slices'
unit pipelines freeze and resume after the next START as after a stall.
Registers, accumulators and address generators keep their state. A jump or
halt whose delay slots the stop cut short is dropped, so a dropped halt
leaves bit 2 of ``STATUS`` clear. Program load and window writes are accepted
only while stopped and are answered with an error otherwise, because the
instruction memory is single-ported and read every cycle.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 1.176 ns (850 MHz)
     - control, slices, rotate network, core side of the crossings
   * - Register ring
     - ``ring_clk``
     - 10 ns, asynchronous
     - ring slave
   * - Pass-through
     - ``pt_clk``
     - 1.0 ns, asynchronous
     - the two pass-through stages

Every clock-domain crossing is a handshake, so any clock may run slower than
rated. Only the ring's response bound (interface document, Register ring)
assumes ``clk`` at its rated period.

Each domain has its own active-low reset port (``rst_n``, ``ring_rst_n``,
``pt_rst_n``), and the core domain also has a power-on reset, ``por_n``.
Assertion is asynchronous and release passes a two-flop synchronizer in the
top. Registers use synchronous reset from that
synchronizer, because no ASAP7 scan flop has an asynchronous reset. The
partitions receive the core reset already synchronized. ``test_mode`` bypasses
the synchronizers.

.. list-table:: Resets and stop
   :header-rows: 1

   * - Event
     - Behavior
   * - Power-on reset
     - ``por_n`` clears the AXI master's queues, counts and VALID signals
       and holds the rest of the core in reset. It must be asserted with
       ``rst_n`` at power-up for at least four ``clk`` cycles and released no
       later than ``rst_n``. Asserted alone while traffic is in flight, it
       breaks the AXI4 protocol, like any reset of a master.
   * - Core reset alone
     - ``rst_n`` never clears the AXI master. A load or store issued before
       the reset may still reach AR or AW in its first cycle, and from the
       next cycle the master issues nothing new. It holds a request already
       presented until it is accepted, however long that takes, completes every write whose address was accepted, and
       accepts and discards the responses of earlier requests. The rest of
       control is released once its counts are zero. The slices are reset
       and idle, since control sends them no moves.
   * - Core reset seen by the ring
     - A flag that ``rst_n`` sets asynchronously, and that clears two ring
       edges after control's release, is read in the ring domain only. A
       request that meets the flag is answered with an error. The core side
       acts only on a request that rises after its own reset ends.
   * - Ring reset alone
     - The core keeps running. A handshake in progress is abandoned on both
       sides. A write that the core side had already taken still takes effect.
       The node drops every packet that reaches it before the third
       ``ring_clk`` edge after ``ring_rst_n`` rises, so the ring must be idle
       until then.
   * - Pass-through reset
     - Both stages clear. Stage 1 captures from the third ``pt_clk`` edge
       after ``pt_rst_n`` rises, and ``pt_out_data`` is zero until that data
       reaches it.

The sign-off modes are ``func`` and ``shift``. In ``shift`` all three clocks
run at 10 ns from one edge, and each scan chain holds one clock domain. Clock
gates are ICG cells with ``scan_en`` on their test enable. The tester moves
``scan_en`` in step with the shift clocks, so ``shift`` times it from ``clk``
into the scan enables of every domain, with half the shift period (5 ns)
outside the top's pin and the top's 300 ps of wire on top of that at a
partition's pin. The change between shift and capture is thus checked for
setup and hold at every level and in the flat timing across the levels.
``func`` holds ``scan_en`` at 0 (``constraints/func_static.sdc``).
``test_mode`` is held by case analysis in both modes, at 1 in ``shift`` and at
0 in ``func``, because it does not change during a test or in functional
operation. The flow leaves ``scan_en`` free, timed at the core clock with the
top's 300 ps outside a partition's pin, so that shift paths are timed and
hold-repaired there.

Pass-through bus
----------------

The front end's FFT and channel-estimation block sends a 288-bit bus across
the outline to the channel decoder. It enters on the west edge, passes two
registers on ``pt_clk`` (stage 1 near the west pins, stage 2 near the east
pins) and leaves on the east edge. The core does not read it.

Throughput
----------

The workload is the 4 x 4 complex MMSE equalization of one subcarrier per
lane, 24 at a time: each lane applies its own 4 x 4 complex filter ``W`` to its received vector
``x``. The filter is streamed from bank A, one FP16 element per lane each
cycle, into ``mac`` and ``msc`` operations, with ``x`` held in ``fma.a``. The
four accumulators hold the real and imaginary parts of two outputs, so the 64
real multiply-adds of one vector run as two halves of 32. Bank B refills the
register file with the next vector and takes the outputs. The inner loop
issues one multiply-add per lane per cycle with one 512-bit bank A load per
cycle, and the test bench reports both figures from its workload run.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - Instruction memory
     - ``fakeram_256x128``
     - 2
     - 512 x 128 bits; address bit 8 selects the macro
   * - Bank A
     - ``fakeram_256x64``
     - 2 per slice
     - channel matrices, lanes 0 to 3 and 4 to 7
   * - Bank B
     - ``fakeram_256x64``
     - 2 per slice
     - received symbols and soft outputs

Each memory is used behind a wrapper module. The ASAP7 memory models have a
typical view only, so their timing carries a 10% derate, and every figure that
rests on them is an estimate. Their access time is 218 ps, with 50 ps of setup
and hold on every input.

Floorplan
---------

The outline is a rectangle of about 2.5 to 1. The only layer that the top has
over a partition is M7, which is vertical, so every east-west net of the top
runs in top-only area. Control is therefore a wide, short partition along the
north edge, and every control-slice net is a short vertical hop across the
north channel. The figures below are measured on the routed partitions'
databases and the top's floorplan (``runs/``), and are fixed with the RTL at
its freeze (the RTL of commit ``6daaf05``). Twelve
rows above control hold the AXI4 pins' port and hold buffers, each pin
straight above control's own.

.. list-table:: Outline
   :header-rows: 1

   * - Area
     - Size (um)
     - Derivation
   * - Lane slice
     - 152.280 x 125.820
     - Cells and SRAMs at 47% of the core, shaped so that four slices give
       the top its aspect
   * - Control
     - 460.512 x 90.720
     - Spans the four slices' port windows; height from the two upright
       instruction memories, one at each end
   * - Top
     - 644.760 x 265.950 (2.42 to 1)
     - Four slices, three channels, the north channel, control and the strip
   * - Channels between slices
     - 11.88, 11.88, 11.88
     - At most 12, rounded to the site grid
   * - North channel
     - 11.88
     -
   * - South strip
     - 32.1
     - Horizontal tracks at the centre (below)

Slices 0 and 1 are placed in R0 and slices 2 and 3 mirrored (MY), in lane
order from west to east. Each slice has its control ports on the 60 um of its
north edge nearest the die centre, so that all of them lie under control, and
its rotate ports on its south edge. In each slice the four scratchpad macros
stand in two stacks at the west and east edges with their pins facing the
lanes. The pass-through stage 1 flops are kept within 12 um of the west edge
and stage 2 within 12 um of the east edge.

In control, the AXI4 pins stand on the north edge between the two
instruction memories. Bytes 0 to 15 of a beat belong to slices 0 and 2 and
bytes 16 to 31 to slices 1 and 3, so the low halves of the read and write
data stand west of the middle and the high halves east of it. About 1,900
nets cross the middle of control, among them every load and store line
between the AXI4 pins and the slice bundles. M2, M4 and M6 give 49 tracks a
micron there after the global router's reserve, so at 85% use the middle
needs a core at least 46 um tall. The middle 80 um is held to 40% of cells
during global placement.

Control's height is set by its instruction memories, which stand upright
(84 um) at the two ends with their pins facing the rows. Turned R90 they
would fit a 48 um partition, but every fourth pin of the memory then lies
beside the end of one of its M4 supply bars, and the detailed router finds
no access to it. Standing in the middle, or either side of it, they would
take M2 and M4 across the whole height where the 1,900 nets cross. The
memories drive about 200 um to the decoder, so their outputs are repeated
every 100 um. Control's utilization is therefore about 20%, far under the
planned 54%.

The strip's height is set by its horizontal tracks at the centre, where the
rotate network (384 bits each way between the slices and the top register)
and the pass-through (288 bits) cross. M4 gives 668 tracks and M6 501 over
32.1 um, against about 670 signal nets plus the top's own M6 straps, which
leaves the strip at about 60% use. The top's global route measures it.

Each crossing of the top is one flop-to-flop path of 1,176 ps. It is split as
400 ps in the sending partition (clock to output and the wire to its pin),
376 ps in the top (channel wire and repeaters) and 400 ps in the receiving
partition (pin to register and setup), so a partition port sees 776 ps
outside. That budget holds only for a pin that reaches a register directly.
A valid bit that comes with data therefore enters a plain register before it
drives any enable, because a clock gate checks its enable well before the
clock edge at its registers. The AXI4 ports of control see the top's 530 ps
plus 100 ps of top wiring. Of that wiring, each AXI4 input spends about 43 ps
at SS in one HB3 delay cell after its port buffer. Control's timing view gives
its input hold checks a fixed clock latency, on which the 5% on-chip variation
does not act, and flat timing read hold into control's load return registers
about 20 ps worse than the top did with the view. ``scan_en`` and
``test_mode`` come straight from the top's pins with no register in the top
(Clocks, resets and modes gives their timing in each mode). The top's
functional constraints drop the setup check from its ``scan_in`` ports,
because ``func`` holds ``scan_en`` at 0 and the partitions' timing
views have no arc from ``scan_en`` that would remove those paths at the top.
The flat timing across the levels shows that none is left once ``scan_en``
is 0.

Each partition's chain reaches its ``scan_out`` port through a pipeline flop
on the top's ``clk``, placed beside the port. In functional mode a
``scan_out`` port keeps the default budget of half the core period, and a
partition's clock-to-pin time on its chain end (up to 726 ps from control's
clock pin at SS) with the route down a channel to the south edge took more
than that. The flop gives the route a whole cycle. A chain through a partition
is therefore one bit longer than the partition's own.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
     - Utilization
   * - Lane slice
     - M1 to M6
     - M1, M2 rails; M5, M6 straps (M5 at 2.16 um); M6 block pins
     - 47%
   * - Control
     - M1 to M6
     - as the slice
     - 54%
   * - Top
     - M1 to M7, M7 only over partitions
     - M1, M2, M5, M6 in top-only area; M7 to M9 over all
     - none

Clock trees
-----------

Each partition has one ``clk`` tree over its free registers and its clock
gates together, so that a path between a gated and a free register shares the
tree down to the gate and gets credit for the common path against the 5%
derates. The tree is built from LVT buffers only (BUFx8 leaves, BUFx12f
branches, a BUFx12f root in the slice and a BUFx16f root in control), with
clusters of at most 24 registers within 16 um. The SRAMs' clock pins are
taken off the clock net before the tree is built, because the tree builder
would give them a tree of their own that clocks them well ahead of the
registers around them. Each SRAM then gets a leaf buffer of its own beside
its clock pin, fed like the nearest free leaf.

The tree is balanced at SS after it is built. Every leaf that arrives more
than 10 ps before the latest leaf gets BUFx2 delay buffers in front of it,
and a gated branch that is early as a whole gets them in front of its clock
gate, which keeps the gate's enable check as it was. A leaf whose registers
and driver span more than four cluster diameters is first split into leaves
of its own. Once balanced, the registers and the tree's cells are fixed in
place, so that later legalization moves only the cells around them.

Control's store queue is the exception to one gate for each enable. Each
entry holds the bits of all four slices' store ports, so its registers
spread along the whole partition, and a tree from one gate carried the clock
across the partition on long upper nets, whose wire delay does not scale
with the corner as the delay buffers do. After global placement, every clock
gate whose registers extend more than 120 um along the partition is split
into copies on the same clock, enable and test enable, one at the centre of
each run of at most 120 um of its registers (seven gates, three copies each).

.. list-table:: Partition trees after the tree stage and on the global route
   :header-rows: 1

   * - Partition
     - Insertion at SS (ps)
     - Skew at SS, tree / global route (ps)
     - Skew at FF, tree / global route (ps)
   * - Lane slice
     - 368
     - 35.4 / 51.8
     - 30.3 / 45.4
   * - Control
     - 413
     - 31.8 / 41.7
     - 42.8 / 51.2

The top's ``clk`` pin stands on the south edge under the middle channel. Its
root buffer in the strip drives a tap for the top's own registers and a trunk
up the middle channel to the north channel, where a branch runs to each
partition's ``clk`` pin. The trunk and branches are BUFx10 repeaters at most
45 um apart. Each partition's registers, at its pin's arrival plus the
insertion that its timing view gives, must arrive together with the mean of
the top's own registers. A partition may come up to 15 ps late at FF and is
never late at SS, since control's AXI4 inputs have no room for hold buffers.

The top's own registers are delayed to the partitions' arrival by a line of
BUFx10 stages 40 um apart ahead of their tap, built like the branches, so
that the delays of both scale alike from SS to FF. Wire delay does not scale
with the corner. The partitions' paths carry about 90 ps of it, in their own
trees and the branches, against about 20 ps in the strip's tree, and a line
of light delay buffers at one spot, all cell delay, left the partitions 53 to
98 ps earlier at SS than at FF against the top's registers.

The tree stage balances on placement estimates, which miss the routed wires'
layers and coupling (the line's hops run side by side in the middle channel).
The repair stage therefore balances once more on the detailed route's
extraction, with BUFx2 stages beside each partition's leaf buffer (or the
strip's tap, for a late partition), before it routes the whole top again. ``pt_clk`` enters on the west edge
of the strip, and its trunk runs to the strip's centre, from where two
branches of equal length and equal stages reach a tap in each stage's
region, so that stage 1 and stage 2 arrive together. ``ring_clk`` has a tree
of its own from its pin.

Power
-----

A first estimate is 0.3 W at TT, of which the SRAMs take 78 mW (4 mW for each
of the 16 ``fakeram_256x64`` and 7 mW for each ``fakeram_256x128``). The
static drop limit of 3% a rail is shared as 2.4% at the top and 0.6% in each
partition, because the drops of the levels add. The partitions' M5 pitch of
2.16 um gives an estimated 0.45% (VDD) and 0.50% (VSS) in the lane slice. The
top's M8 and M9 mesh is fed at bump positions, not over its whole top layer.

Sizing
------

The first synthesis at eight lanes gave 55,222 cells for the lane slice,
25,071 for control and 8,630 for the top's own logic, about 254,000 in all.
At six lanes the slice is 43,370 cells, control 25,953 and the top 8,868.
The plan's estimate of 28,000 cells a slice assumed larger cells than ASAP7's,
whose flip-flops, adders and multiplexers map to many small gates. The lane
count moves the total most, at about 9,200 cells a lane. Six lanes give the
total nearest the planned 139,000 of the three counts that the architecture
allows, so ``LANES`` is 6 and the core has 24 lanes. Throughput per lane is
unchanged.

.. list-table:: Synthesized cells by lane count
   :header-rows: 1

   * - ``LANES``
     - Lane slice
     - Four slices, control and top
   * - 8
     - 55,222
     - 254,000
   * - 6
     - 43,370
     - 208,000
