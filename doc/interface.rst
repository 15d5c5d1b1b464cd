Sibillini-VDSP interfaces
=========================

This document gives what is seen at the ports of every level and in the ring
registers, fully enough to verify the core from. Instruction encoding, unit
operations and latencies are in the specification.

Top level ``vdsp``
------------------

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and its active-low reset
   * - ``por_n``
     - in
     - 1
     - Active-low power-on reset of the core domain, the only reset of the
       AXI4 master's state
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Register ring clock and reset
   * - ``pt_clk``, ``pt_rst_n``
     - in
     - 1
     - Pass-through clock and reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable; test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     - Scan chains: 0-7 slice 0, 8-15 slice 1, 16-23 slice 2, 24-31 slice 3,
       32-39 control, 40-41 top on ``clk``, 42 top on ``ring_clk``, 43 top on
       ``pt_clk``. Chains 0-39 end in one more scan flop of the top, on
       ``clk``, after the partition's last.

AXI4 master
~~~~~~~~~~~

All AXI4 signals are on ``clk``. The core uses one ID, so the ID signals are
left out, as are the optional signals whose defaults apply. Every burst is an
INCR burst of two 32-byte beats, so ``axi_arlen``, ``axi_arsize`` and
``axi_arburst`` (and their write twins) are constant at 1, 5 and 1. The
master always accepts responses, so ``axi_rready`` and ``axi_bready`` are 1
outside reset.

.. list-table:: AXI4 ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
   * - ``axi_awaddr``
     - out
     - 32
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wlast``
     - out, in, out
     - 1
   * - ``axi_wdata``
     - out
     - 256
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
   * - ``axi_bresp``
     - in
     - 2
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
   * - ``axi_araddr``
     - out
     - 32
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rlast``
     - in, out, in
     - 1
   * - ``axi_rdata``
     - in
     - 256
   * - ``axi_rresp``
     - in
     - 2

Beat 0 of a burst carries bytes 0 to 31 (slices 0 and 1, bits 127:0 for slice
0), and beat 1 bytes 32 to 63 (slices 2 and 3). Each slice uses the low
``16 x LANES`` bits of its 128, and a store sends zero in the rest. A write presents ``awvalid``
only once its data is in the queue, and its two W beats follow the accepted
address in order. Reads return in order. ``rlast`` is not checked. A read is
presented only when no write waits for its response.

Register ring
~~~~~~~~~~~~~

The ring is a chain of nodes on ``ring_clk``. Each node registers the packet
from its ``ring_in`` port and passes it on at ``ring_out`` one cycle later,
unless it serves it.

.. list-table:: Ring packet (``ring_in_*`` and ``ring_out_*``)
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - A packet is present
   * - ``kind``
     - 2
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - ``err``
     - 1
     - Set in a response that failed
   * - ``hops``
     - 4
     - Nodes still to pass before the target
   * - ``addr``
     - 8
     - Register word address
   * - ``data``
     - 32
     - Write data, or read data in a response

A request with ``hops`` above zero is passed on with ``hops`` one less.
Responses are passed on unchanged. A request with ``hops`` zero is for this
node. The node takes it out of the ring and answers it later with a response
of the same ``addr`` in the first free slot, that is, a cycle with no valid
input packet or with an input packet that the node takes out. The node serves
one request at a time. A second request for the node while it is busy is
answered at once, in its own slot, with ``err`` set and the request not
carried out. So is a request that meets the core-reset flag. A response
answers its request within 64 ring cycles while ``clk`` runs at its rated
period.

.. list-table:: Ring registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Description
   * - 0x00
     - ``CTRL``
     - W
     - Bit 0 START, bit 1 STOP. START and STOP together start a stopped
       core. START while running, with or without STOP, is answered with
       ``err`` and changes nothing. STOP while stopped does nothing.
   * - 0x01
     - ``STATUS``
     - R, W1C
     - Bit 0 running (fetching or draining), bit 1 stopped, bit 2 halted by
       a halt move since the last START, bit 4 read window error, bit 5 write
       window error, bit 6 read response error, bit 7 write response error,
       bit 8 load return buffer overflow. Writing 1 clears an error bit (4 to
       8).
   * - 0x02
     - ``START_PC``
     - RW
     - Bits 8:0, first instruction after START
   * - 0x03
     - ``PC``
     - R
     - Bits 8:0, next instruction to issue
   * - 0x04
     - ``MBOX``
     - R
     - Last value moved to ``mbox``
   * - 0x05
     - ``IMEM_ADDR``
     - RW
     - Bits 8:0, instruction address of the next program load. A write also
       restarts the word count.
   * - 0x06
     - ``IMEM_DATA``
     - W
     - Four writes make one instruction, bits 31:0 first. The fourth writes
       the instruction memory and advances ``IMEM_ADDR`` by one, modulo 512.
   * - 0x08
     - ``RD_BASE``
     - RW
     - Read window base; bits 5:0 read as 0
   * - 0x09
     - ``RD_LIMIT``
     - RW
     - Read window limit, all 32 bits
   * - 0x0A
     - ``WR_BASE``
     - RW
     - Write window base, all 32 bits
   * - 0x0B
     - ``WR_LIMIT``
     - RW
     - Write window limit, all 32 bits

Writes to ``IMEM_ADDR``, ``IMEM_DATA``, ``START_PC`` and the windows are
accepted only while stopped. Otherwise they are answered with ``err`` and
change nothing. An unmapped address is answered with ``err``, and a read of
it gives 0. A write to ``PC`` or ``MBOX`` changes nothing, and a read of
``CTRL`` or ``IMEM_DATA`` gives 0. Neither is answered with ``err``. All
registers reset to 0 with the core, and ``STATUS`` then reads stopped. A
ring write to ``STATUS`` in the cycle in which the core sets an error bit
leaves that bit set.

Pass-through
~~~~~~~~~~~~

.. list-table:: Pass-through ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pt_in_data``
     - in
     - 288
     - Captured by stage 1 on every ``pt_clk`` edge out of reset
       (specification, Resets and stop)
   * - ``pt_out_data``
     - out
     - 288
     - Stage 2; the input of two edges earlier

Partition ``lane_slice``
------------------------

Every input enters a register and every output leaves one. The stall bit of
the move bundle freezes the slice's unit pipelines in the cycle after it
arrives, which is the bubble's X stage.

.. list-table:: Lane slice ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains
   * - ``mv_valid``
     - in
     - 4
     - Bus ``b`` carries an executed vector move
   * - ``mv_imm``
     - in
     - 4
     - Bus ``b`` source is an immediate
   * - ``mv_src``
     - in
     - 64
     - 16 bits a bus: the immediate, or ``{8'b0, source id, index[2:0]}``
   * - ``mv_dst``
     - in
     - 16
     - 4 bits a bus: destination id minus 16
   * - ``mv_op``
     - in
     - 16
     - 4 bits a bus: opcode or register index
   * - ``mv_addr_a``, ``mv_addr_b``
     - in
     - 8
     - Bank A and bank B address of this instruction
   * - ``mv_xs_valid``, ``mv_xs_data``
     - in
     - 1, 16
     - Scalar-to-lane cross move, written into ``xin``
   * - ``mv_stall``
     - in
     - 1
     - This bundle is a bubble; the slice freezes
   * - ``mv_clear``
     - in
     - 1
     - Clears the load return buffer and its pointers
   * - ``ld_valid``, ``ld_data``
     - in
     - 1, 128
     - One global load entry for this slice
   * - ``st_valid``, ``st_data``
     - out
     - 1, 128
     - Data of a ``gst`` move
   * - ``flag_valid``, ``flag_data``
     - out
     - 1, 16
     - Data of an ``xl`` move: lane MSBs in bits ``LANES-1:0``, or one lane
   * - ``rot_out_data``
     - out
     - 128
     - Value of the last ``rot`` move
   * - ``rot_in_data``
     - in
     - 128
     - Rotate network result for this slice's lanes

Partition ``control``
---------------------

Control drives one copy of the move bundle for each slice ``k`` (0 to 3), named
``mv_s{k}_valid``, ``mv_s{k}_imm`` and so on, with the fields of the slice's
``mv_`` ports. It also drives ``ld_s{k}_valid`` and ``ld_s{k}_data``, and
receives ``st_s{k}_*`` and ``flag_s{k}_*``. Its AXI4 ports are those of the
top. Because the slices send together, control takes store data with
``st_s0_valid`` alone and registers it before the store queue, so a write's
``axi_awvalid`` rises three cycles after its ``st_s0_valid`` at the earliest.

.. list-table:: Control ports besides the slice bundles and AXI4
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``por_n``
     - in
     - 1
     - Power-on reset, synchronized in the top. It alone clears the AXI4
       master.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
   * - ``rot_ctl_amount``, ``rot_ctl_mode``
     - out
     - 5, 1
     - Rotate control of the last rotate issued, from its D stage; 0 and 0
       while a core reset holds and until the first rotate after it
   * - ``rot_ctl_stall``
     - out
     - 1
     - Bubble bit, registered at the end of D
   * - ``cfg_req``
     - in
     - 1
     - One-cycle request from the ring slave
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - Held from ``cfg_req`` to ``cfg_ack``
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - One-cycle answer; ``err`` and ``rdata`` valid with it
   * - ``cfg_in_reset``
     - out
     - 1
     - Control is in reset or draining AXI traffic

The top register of the rotate network takes the network's output in every
cycle except the bubble's X cycle, which ``rot_ctl_stall`` delayed by one
register of the top's own marks.

Meeting requests
----------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Two moves of one instruction into one socket, or two vector register
       writes
     - The lowest slot wins
   * - Load and store, or two triggers, of one bank in one instruction
     - The lowest slot wins; the address generator advances once
   * - Read and write of one scratchpad word in one cycle
     - Cannot happen: a bank has one access an instruction
   * - Load of a word in the instruction after a store to it
     - Returns the stored value
   * - Scalar write to an address generator or ``gsa``, and a trigger of its
       bank or a ``gst`` in the next instruction
     - The trigger uses the old address; the write wins over its advance
   * - Program load or window write while running
     - Answered with ``err``, no change
   * - Ring request while the core is in reset
     - Answered with ``err`` from the ring domain
   * - Ring request while the node is busy
     - Answered with ``err`` at once
   * - AXI read or write response other than OKAY
     - Error bit set, core stops; read data still delivered
   * - Global access outside its window
     - Not issued; error bit set, core stops
   * - Global load with four loads in flight (three after ECO B)
     - Stalls at D until the last R beat of the oldest arrives
   * - Global load with four loads unread, in an instruction that reads no
       ``lrb``
     - Not issued, nor any other move of its instruction, and ``PC`` keeps
       its address; bit 8 of ``STATUS`` set, core stops
   * - Read of ``lrb`` before the data arrived
     - Stalls at D until it is in the buffer
   * - Read of ``lrb`` with no load unread
     - Returns the entry at the read pointer; no stall, no pointer change
   * - Global load after a store
     - Stalls at D until every store has its response
