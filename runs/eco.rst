Functional ECOs on the routed partitions
========================================

Both ECOs run as scripts on a partition's final database, which make leaves as the flow built
it: ``make eco-layout ECO=b`` on control's run 18 and ``make eco-layout ECO=a`` on the lane
slice's tenth pass. Each is signed off against its own configuration, with the patched copy's
RTL, bench and synthesis (``make eco-synth``) and a ``[frozen]`` table that holds placement,
clock tree, ports, pins and outline to the start.

ECO B: three loads in flight
----------------------------

The layout script adds six gates beside the in-flight counter and moves one load of the old
limit onto the new one (scripts of commit ``957f13f``, 2 threads)::

   eco: 6 cells added, 0 moved
   eco: 11 nets with changed pins to route again, and 15 nets beside the new gates
   eco: 0 violations left

.. list-table:: Control, run 18 against ECO B, flow's extraction
   :header-rows: 1

   * - Figure
     - Run 18
     - ECO B
   * - Setup between registers at SS (ps)
     - +16.1
     - +16.0
   * - Setup overall at SS (ps)
     - +9.7
     - +9.7
   * - Hold at FF (ps)
     - +3.4
     - +3.4
   * - Route markers
     - 0
     - 0

``signoff run signoff/control_eco_b.toml -j 3 --record``::

   SIGNOFF PASS control_eco_b: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The frozen check passed on all six items, equivalence against the patched copy's synthesis
passed, and the patched bench, with its load limit case at the end of ``gload``, passed in RTL
and gate-level simulation. Setup is +12.6 ps and hold +3.3 ps in sign-off, as on run 18.

ECO A: saturating multiply-add
------------------------------

The change stands at each lane's last-stage register inputs: the forwarded addend's infinity
flag, the result and accumulator bits 0 to 10, and the forwarded magnitude. The script copies
the driver of the rounding's infinity flag for its own gates, so the flag's frozen loads keep
their timing. The first routes stopped on DRT-1231 at a register file scan enable pin, and the
retry in a new session, with the wires off around that cell, routed clean::

   eco: 366 cells added, 0 moved
   eco: 744 nets with changed pins to route again, and 1470 nets beside the new gates
   eco: attempt 1, wires taken off 42 nets around u_regfile.registers\[2\]\[25\]$_DFFE_PP_
   eco: 0 violations left

The new gates lengthen paths that had +15.8 ps on the tenth pass. On the route, setup through
them was -33.7 ps at SS. ``eco/a/swap.tcl`` then gave 164 cells on those paths their SLVT
flavour on the same extraction, and no cell needed slowing for hold (scripts of commit
``219f34f``, 4 threads).

.. list-table:: Lane slice, tenth pass against ECO A, flow's extraction
   :header-rows: 1

   * - Figure
     - Tenth pass
     - ECO A routed
     - ECO A swapped
   * - Setup between registers at SS (ps)
     - +15.8
     - -33.7
     - +15.1
   * - Setup overall at SS (ps)
     - +3.0
     - -33.7
     - -0.7
   * - Hold at FF (ps)
     - +6.0
     - +2.0
     - +6.0
   * - Route markers
     - 0
     - 0
     - 0

The overall figure includes the flow's own timing of ``scan_en`` at the core clock, which
sign-off's functional mode holds at 0. The net match (``make eco-result ECO=a``) reads the new
next state of ``c_inf`` and result bits 9 and 10 in all six lanes; it first failed on the
copied flag driver, which it did not follow, and now gives a copy of a cut net's driver that
net's value. It was seen to fail on a wrong expected result.

The patched bench first failed sign-off's design check with thirteen runs, one over the limit
of twelve, so ``fma_saturate`` now runs at the end of ``isa``.

``signoff run signoff/lane_slice_eco_a.toml -j 3 --record``, on the layout of commit
``219f34f``'s scripts::

   SIGNOFF PASS lane_slice_eco_a: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Setup is +15.1 ps at SS and hold +6.0 ps at FF in sign-off, at 27.8 mW and 5,928.4 um2 of
cells (5,891.3 um2 on the tenth pass). The frozen check passed on all six items, and the
equivalence to the patched copy's synthesis passed.

The top with both ECOs
----------------------

ECO A and ECO B keep each partition's ports, pins, outline and clock tree, so the top's netlist
and layout do not change: the eighth build carries both ECO layouts as it stands. ``make
eco-top-gds`` (commit ``a54a273``) writes the ECO layouts' views, one session a corner, checks
that their abstracts equal those that the eighth build was built with (they do, byte for
byte), and merges the eighth build's final DEF with the ECO layouts' GDS. The revision's RTL,
bench and cases come from one copy with both ECOs applied (``make eco-top-source``): ECO A's
patches, ECO B's RTL patch, and ECO B's bench and case changes written against ECO A's
(``eco/ab/tests.patch``), since ``eco/b/tests.patch`` does not apply on top of ECO A's.

The ECO views differ from the frozen ones by at most 5.7 ps in any table entry (the setup
constraint of the slice's ``mv_dst[1]`` at SS), 2.7 ps in a hold constraint, and 0.11 ps in
control's, so the top was not repaired again.

``signoff run signoff/vdsp_eco_ab.toml -j 10 --record``, whose levels check reads the runs
``lane_slice_eco_a`` and ``control_eco_b`` above::

   SIGNOFF PASS vdsp_eco_ab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top's sign-off, eighth build on the frozen and on the ECO partitions
   :header-rows: 1

   * - Figure
     - ``vdsp``
     - ``vdsp_eco_ab``
   * - Setup at SS (ps)
     - +44.5
     - +44.0
   * - Hold at FF (ps)
     - +12.7
     - +12.7
   * - Power (mW)
     - 146.86
     - 146.89
   * - Static drop, sign-off's ir check (%)
     - 0.85
     - 0.85
   * - Clock skew (ps)
     - 99.4
     - 99.4

The two layout scripts now share their session, gate, placement, count and route procedures
in ``eco/common.tcl`` (commit ``24cc7b6``). Both ECOs were run again with them at their
recorded thread counts (``make eco-layout ECO=b`` and ``ECO=a`` with ``ECO_OUT`` under a
scratch folder). ECO A stopped on DRT-1231 at the same register file pin and routed on its
first retry, as before. Each database, DEF and netlist equals the signed-off one byte for byte,
the GDS compare equal in KLayout's layout diff, and the SPEF differs only in its date line, so
the sign-off runs above stand for these scripts.
