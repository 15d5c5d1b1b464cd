Control's surviving mutant
==========================

Run signoff_mutants. Sign-off's mutant check on control drew 20 mutants in control logic, and
one survived the top-level bench: mutant 91, the core reset taken out of the register of
``rot_ctl_mode`` (``rtl/control/control.sv``, the rotate control of the last rotate). Every
rotate loads that register before the rotate network uses it, so no top-level port shows a
value that the reset left behind; only control's own port does.

A check in the top-level bench that read control's ports through ``dut.u_control`` caught the
mutant in a scratch copy of control, but sign-off's design check fails a bench that reaches
inside the design (``bench/inside``, 4 places), so it was taken out again, with the
``core_reset`` case's broadcast that served it.

The control unit bench (``tests/unit/control``) instantiates control alone. Its core reset now
checks that the rotate control is 0 and 0 once the reset has held, after ``test_rotate`` has left
a broadcast of lane 5 in it, and it ends with sign-off's ``BENCH PASS`` or ``BENCH FAIL`` line, so
that ``signoff/control.toml`` lists it as an extra bench. Its one fork became a counter in an
``always`` block: Verilator's split functions, which sign-off's builds use, failed to compile
the fork (``__Vfork_1__sync`` was not declared).

.. list-table:: Mutant check on control (``signoff run ... --only mutants,coverage -j 2``)
   :header-rows: 1

   * - Benches
     - All modules
     - Control logic
     - Mutant 91
   * - top-level bench
     - 30 of 30
     - 19 of 20
     - survived
   * - top-level bench and the control unit bench
     - 30 of 30
     - 20 of 20
     - caught by ``control_tb.unit``

Coverage stayed at 100.0% of lines and branches. A copy of control with the reset of
``rot_ctl_mode`` taken out fails the unit bench (``rotate control in reset is 0x20, expected
0x0``), and the unit bench passes on the RTL from the zero start and three random starts
(``make unit``). At a release, sign-off counts the design's own bench alone, so the survivor
stays listed in ``signoff/pending``.
