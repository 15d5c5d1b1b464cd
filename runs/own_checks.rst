Own checks on placed and faulty inputs
======================================

The project's own checks (``make own-checks``) cover what ``signoff`` does not measure: a
four-state reset simulation of the RTL in Icarus (``scripts/own/reset_x.py``), a scan shift
simulation through every chain of each level (``scripts/scan_shift.py``), flat timing of the
whole hierarchy in OpenSTA at every corner and mode (``scripts/own/flat_timing.py``) and the
targets across the levels (``scripts/own/targets.py``). In run own_checks each of them was run
once on the placed databases and then on planted faults. Every fault was planted in a scratch copy
under ``build/own_faults``, never in a committed file or in a level's build folder, and every
check was seen to fail on it.

Placed databases
----------------

The inputs were ``4_3_place.odb`` of the reshaped lane slice (152.3 x 125.8 um), of control
with upright memories (460.5 x 90.7 um) and of the top on its floorplan with twelve rows above
control (644.8 x 266.0 um), placed on stand-in views of the globally routed partitions. You get the same run with::

   make own-views OWN_INPUT=placed
   make own-flat OWN_INPUT=placed OWN_JOBS=1
   make own-targets OWN_INPUT=placed
   make own-reset-x
   make own-scan-shift

Placed inputs have ideal clocks and wires estimated by ``set_wire_rc``, so every slack below is
an estimate and no clock arrival is measured.

.. list-table:: Own checks on the placed databases (run own_checks)
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``reset_x.py``
     - pass
     - 2,464 samples after the resets, none unknown, one ring answer
   * - ``scan_shift.py``, lane slice
     - pass
     - 8 chains, 4,311 scan flops, 62 lockup latches, 609 bits shifted
   * - ``scan_shift.py``, control
     - pass
     - 8 chains, 5,280 scan flops, 60 lockup latches, 724 bits shifted
   * - ``scan_shift.py``, top
     - pass
     - 44 chains through the partitions, 1,183 scan flops of its own, 14 reset and crossing
       synchronizer flops outside scan
   * - ``flat_timing.py``, func at SS
     - fail
     - setup -145.4 ps across the boundary (``scan_en`` into the scan enables of
       ``u_slice0``), hold +15.0 ps
   * - ``flat_timing.py``, other five runs
     - pass
     - worst setup +73.2 ps (func at TT), worst hold +2.5 ps (func at FF)
   * - ``targets.py``
     - fail
     - see below

The targets that ``targets.py`` measured on the placed databases are these.

.. list-table:: Targets on the placed databases (run own_checks)
   :header-rows: 1

   * - Target
     - Measured
     - Result
   * - Lane slice utilization, 44% to 47%
     - 44.72%
     - pass
   * - Control utilization, 51% to 54%
     - 18.44%
     - fail
   * - SLVT share, at most 35%
     - 11.0% slice, 8.3% control, 30.2% top
     - pass
   * - Channels, at most 12 um
     - 11.88 um, all four
     - pass
   * - Frozen outlines
     - slice 152.28 x 125.82, control 460.51 x 90.72, top 644.76 x 265.95 um
     - fail, all three
   * - Skew at port registers
     - no ``port_clocks.tsv``, clocks are ideal
     - fail
   * - Static drop per rail
     - no sign-off report of any level
     - fail

The flat timing failure is real. The path runs from ``scan_en`` through the top's partition
buffers and the slice's own buffer tree to the scan enables in ``u_slice0``, and misses its
1,176 ps budget::

   1   1.2   13.7    4.2    4.2 v scan_en (in)
   ...
   17 37.7   39.2  120.5  511.7 v u_slice0/input12081/Y (BUFx10_ASAP7_75t_SL)
   ...
   49 58.2   40.1   48.6 1237.7 v u_slice0/load_slew13438/Y (BUFx24_ASAP7_75t_SL)
             76.8   22.1 1259.8 v u_slice0/load_data[32]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                         -145.4   slack (VIOLATED)

A first pass on the top's earlier placed database (644.76 x 262.71 um, before the rows above
control) gave -166.9 ps on the same path.

Planted faults
--------------

Flat timing faults that reach sta were run in func mode at TT, and scan faults on the lane
slice's own netlist, which ``scan_shift.py`` writes from its database. The port
clock files and sign-off reports for ``targets.py`` were written by hand in the formats that
``flat_timing.tcl`` and ``signoff`` write, because the placed inputs have neither. With the hand
files and a top database set to its frozen outline, every target passes except the two that
fail for real (control utilization and the partitions' outlines), so each fault below shows as
one new failure.

.. list-table:: Faults and what stopped them
   :header-rows: 1

   * - Fault
     - Input
     - Check
     - Result
   * - ``axi_awvalid`` left out of the power-on clear in ``control_store.sv``
     - RTL copy
     - ``reset_x.py``
     - failed, exit 1
   * - ``rtl/top`` missing
     - RTL copy
     - ``reset_x.py``
     - failed, exit 1
   * - ``iverilog`` not on the path
     - RTL
     - ``reset_x.py``
     - failed, exit 1
   * - a ``vvp`` that exits 0 and prints nothing
     - RTL
     - ``reset_x.py``
     - failed, exit 1
   * - SI of ``rot_out_data[22]`` tied low, breaking chain 0
     - lane slice netlist copy
     - ``scan_shift.py``
     - failed, exit 1
   * - SI of ``rot_out_data[22]`` and ``rot_out_data[23]`` exchanged, so one flop reads its own
       output
     - lane slice netlist copy
     - ``scan_shift.py``
     - failed, exit 1
   * - SE of ``rot_out_data[23]`` tied low, chain intact
     - lane slice netlist copy
     - ``scan_shift.py``, simulation
     - failed, exit 1
   * - database missing
     - ``--db`` path
     - ``scan_shift.py``
     - failed, exit 1
   * - ``verilator`` not on the path
     - lane slice netlist
     - ``scan_shift.py``
     - failed, exit 1
   * - ``gunzip`` not on the path
     - kit
     - ``scan_shift.py``
     - Python traceback, exit 1, then fixed
   * - one typical Liberty cut to 20 kB
     - kit copy
     - ``scan_shift.py``
     - failed, exit 1
   * - control SPEF missing
     - SPEF path
     - ``flat_timing.py``
     - failed, exit 1
   * - 61 net sections taken out of the control SPEF
     - SPEF copy
     - ``flat_timing.py``
     - failed, exit 1
   * - control SPEF cut in the middle of a net section
     - SPEF copy
     - ``flat_timing.py``
     - failed, exit 1
   * - FF corner missing from the kit
     - kit copy, func at FF
     - ``flat_timing.py``
     - failed, exit 1
   * - lane slice netlist left out, so OpenSTA links the four slices as black boxes
     - netlist list
     - ``flat_timing.py``
     - failed only through unannotated top drivers, then fixed
   * - ``u_slice1`` moved 5 um east
     - top database copy
     - channels
     - failed, exit 1
   * - top die 0.1 um wider than its frozen 539.8 x 226.5 um
     - top database copy
     - outline
     - failed, exit 1
   * - control core cut to a third of its height
     - control database copy
     - utilization
     - failed, exit 1
   * - lane slice die and core a fifth larger each way
     - slice database copy
     - utilization
     - passed, then fixed
   * - half of control's LVT cells turned SLVT
     - control database copy
     - SLVT share
     - failed, exit 1
   * - control database missing
     - database path
     - ``targets.py``
     - failed, exit 1
   * - control database cut to 10 MB
     - database copy
     - ``targets.py``
     - OpenROAD aborted, exit 134
   * - one line without its arrival
     - port clock file
     - skew at port registers
     - Python traceback, exit 1, then fixed
   * - one arrival ``n/a``
     - port clock file
     - skew at port registers
     - Python traceback, exit 1, then fixed
   * - column ``arrival_ps`` renamed
     - port clock file
     - skew at port registers
     - Python traceback, exit 1, then fixed
   * - every ``u_slice3`` line left out
     - port clock file
     - skew at port registers
     - passed, then fixed
   * - ``u_slice1`` 80 ps late
     - port clock file
     - skew at port registers
     - failed, exit 1
   * - header only
     - port clock file
     - skew at port registers
     - failed, exit 1
   * - lane slice VDD drop 1.6% with the top's 1.5%
     - sign-off reports
     - static drop
     - failed, exit 1
   * - control report cut in half
     - sign-off reports
     - static drop
     - Python traceback, exit 1, then fixed
   * - no ``ir`` check in the top's report
     - sign-off reports
     - static drop
     - failed, exit 1
   * - lane slice report missing
     - sign-off reports
     - static drop
     - failed, exit 1

The tools' own lines::

   reset_x: 98.784 ns: axi_awvalid is unknown
   reset_x: FAIL, 1074 of 2464 samples unknown, 1 ring answers
   reset_x: FAIL: the simulation did not pass, see the lines above

   reset_x: FAIL: iverilog did not start: [Errno 2] No such file or directory: 'iverilog'

   scan_shift: FAIL: lane_slice chain from scan_in[0]: after 79 flops it reaches nothing
   scan_shift: FAIL: lane_slice: 459 scan flops are on no chain, e.g. \fma_b[0]$_DFFE_PP_

   scan_shift: FAIL: lane_slice: 1 scan flops are on no chain, e.g. \rot_out_data[22]$_DFFE_PP_

   chain  flops latches inverted  result
       0    538      14       no  291 of 609 bits wrong, output fits no delay

   scan_shift: FAIL: verilator is not installed
   scan_shift: FAIL: can't read .../asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz: Compressed file
     ended before the end-of-stream marker was reached

   flat_timing: FAIL: 61 loaded drivers have no parasitics, e.g. u_control/_23108_/Y ...
   Error: 1670 build/own_faults/flat/control_truncated.spef line 305334, syntax error
   flat_timing: FAIL: sta stopped early (exit 1), see build/own_faults/flat/truncated/sta.log
   flat_timing: FAIL: no AO LVT Liberty at FF in build/own_faults/flat/kit_no_ff
   flat_timing: FAIL: u_slice0 holds no cells, its netlist is missing and it was linked as a black box

   targets: FAIL: channel u_slice0 to u_slice1 16.880 um, at most 12.0
   targets: FAIL: vdsp outline 539.900 x 226.500 um (2.384 to 1), frozen at 539.8 x 226.5 um (2.383 to 1)
   targets: FAIL: control utilization 55.31% (cells, taps and SRAMs over the core), 51.0 to 54.0%
   targets: FAIL: lane_slice utilization 30.97% (cells, taps and SRAMs over the core), 44.0 to 47.0%
   targets: FAIL: control SLVT 15982 of 29588 cells (54.0%), at most 35%
   what():  odb file build/own_faults/targets/db/control_truncated.odb is invalid
   targets: FAIL: .../bad_line/SS.tsv: 1 lines not understood, e.g. line 101: ['u_slice1', 'u_slice1/port_reg_29/CLK']
   targets: FAIL: .../no_slice3/SS.tsv: no port register of u_slice3
   targets: FAIL: u_slice1: 30 port registers at 170.8 to 195.0 ps (mean insertion 182.0 ps),
     94.7 ps from the top's mean, at most 58.8
   targets: FAIL: VDD drop lane_slice 1.600% plus top 1.500% = 3.100%, at most 3.0%
   targets: FAIL: .../truncated/control/report.json is not readable JSON (Unterminated string ...)

Cause and fix
-------------

``targets.py`` held utilization only to an upper bound, so a partition with a core far larger
than planned passed (30.97% in the widened slice). It also passed the real control at 18.44%,
which ``signoff/pending`` already lists as a miss. Utilization must now lie between the target
and the target less the floorplan check's tolerance of 3 points. The upper bound is unchanged.

``targets.py`` read the port clock files with ``csv.DictReader`` and judged only the instances
it found. A short or unreadable line ended in a Python traceback, and a file without any line of
one partition passed. Every line is now parsed with its line number in the message, the header
is compared, and every slice and control must have port registers in each file. A sign-off
report that is not valid JSON also gave a traceback and now fails with the file's name.

``flat_timing.tcl`` went on when a partition's netlist was missing, because OpenSTA links a
missing module as an empty black box with a warning (``Warning 198 ... module lane_slice not
found. Creating black box for u_slice0``). The run failed only because the top's drivers into
the black boxes had no parasitics, and the slices' paths dropped out unseen (54,533 instances
linked instead of 232,949). Each partition instance named with ``--spef`` must now hold cells.

``scan_shift.py`` unpacked the kit's Liberty with ``gunzip`` through a shell, so a missing
``gunzip`` or a damaged file gave a traceback. It now unpacks with Python's ``gzip`` and fails
with the file's name. Its last line also said ``0 of 8 chains of lane_slice fail`` when only the
trace had found a fault. It now counts both.

.. list-table:: Before and after the changes
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - lane slice core a fifth larger
     - pass, 30.97% at most 47.0%
     - fail, 30.97% against 44.0 to 47.0%
   * - control on its placed database
     - pass, 18.44% at most 54.0%
     - fail, 18.44% against 51.0 to 54.0%
   * - port clock line without its arrival
     - ``TypeError`` traceback, exit 1
     - fail, line 101 not understood
   * - ``u_slice3`` missing from a port clock file
     - pass
     - fail, no port register of ``u_slice3``
   * - sign-off report cut in half
     - ``JSONDecodeError`` traceback, exit 1
     - fail, not readable JSON
   * - lane slice netlist left out
     - fail on 1,344 unannotated drivers only
     - fail, each slice named as a black box
   * - damaged or unpackable Liberty
     - ``CalledProcessError`` traceback, exit 1
     - fail, the file named
   * - SI of two flops exchanged
     - fail, ``0 of 8 chains of lane_slice fail``
     - fail, the trace's faults counted

Flat timing (func at TT) and the lane slice scan shift were run again on good inputs after the changes,
with the same results as before.

What was not run
----------------

The routed and final inputs (``OWN_INPUT=routed`` and ``final``) were not run, because no
level has a ``6_final.odb`` or a sign-off run yet. For the same reason the skew and static
drop targets were tried only on the hand-written files. The time-outs (900 s for the reset
simulation, 3,600 s for sta and the scan tools) were not waited out. Scan faults were planted
at the lane slice only, since a top-level run takes about seven minutes and its chains pass
through the same code. A consistent reordering of two flops within a chain is not a fault for
the shift check, because the chain order is taken from the netlist itself, so it was not tried.

The functional exception on scan_in
-----------------------------------

The top's functional constraints drop the setup check from its ``scan_in`` ports (reason in
``constraints/vdsp/func.sdc``): the partitions' timing views time those ports into their scan
flops' SI setup arcs with nothing of ``scan_en``, and the top's global route read -114.4 ps
there (run vdsp_route). OpenSTA cannot remove these paths by case analysis, even flat: the
kit's scan flops have an SI setup arc with no condition on SE, and the partitions' own
functional runs time them too (control: +237.1 ps at its worst ``scan_in`` on its placed
database). ``scripts/own/scan_in_proof.tcl`` therefore proves the exception by structure: every
endpoint behind a ``scan_in`` port must be the SI pin of a scan flop whose SE pin the case analysis
holds at 0. The flat timing runs it in the functional mode, and ``make own-scan-in-proof`` runs
it on one level's database. In run scan_in_proof (placed databases of the partitions; the top
was not built in that session) it gave:

.. list-table:: Proof of the exception on scan_in (run scan_in_proof)
   :header-rows: 1

   * - Input
     - Constraints
     - Result
   * - control, ``4_3_place.odb``
     - ``func.sdc`` and ``func_static.sdc``
     - pass: 8 ports, 8 endpoints, each an SI pin with SE at 0
   * - lane slice, ``4_3_place.odb``
     - ``func.sdc`` and ``func_static.sdc``
     - pass: 8 ports, 8 endpoints, each an SI pin with SE at 0
   * - control, ``4_3_place.odb``, bad input
     - ``func.sdc`` alone, without the case analysis on ``scan_en``
     - failed, exit 1: 8 of 8 endpoints have SE at X

The same run then took the flat top: ``make own-views OWN_INPUT=placed`` and ``make
own-flat-func-SS OWN_INPUT=placed`` on the rebuilt partitions' placed databases and the top
placed on their final views (estimated wires, ideal clocks). There the proof passed: 44
``scan_in`` ports reach 44 endpoints, each the SI pin of a scan flop with SE at 0. The flat run
failed on setup only, at -55.2 ps from control's last chain flop (``mv_s3_src[23]``) into the
top's ``scan_out[38]`` port, which the functional constraints time at half the core period;
inside the slices -6.5 ps and inside control +2.4 ps (placed estimates), and hold passed
(+13.8 ps).

Routed levels
-------------

On the final layouts (slice eighth pass, control run 16, top third build, commit ``78bc0b7``)
``make own-flat OWN_INPUT=routed OWN_JOBS=2`` read each level's netlist and its extraction from
``6_final.odb`` (``scripts/own/level_views.tcl``; the netlists now leave out fill and taps,
which had made 4.35 million instances of the flat top, against 236,900), with propagated
clocks. ``make own-reset-x`` passed (2,464 samples, none unknown), and ``make own-scan-shift``
passed on every level's final database: the top's 44 chains shift 731 bits each through their
traced length.

Flat timing failed in four of its six runs. Inside every level it passes at every corner
(setup at SS: slices +18.3 ps, control +16.2 ps, top +137.3 ps; hold at SS: slices +17.3 ps,
control +8.1 ps, top +29.2 ps). Every miss lies at a top-level port:

.. list-table:: Worst flat slack on the routed levels (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst miss
   * - func SS
     - -118.7
     - -91.8
     - control's last chain flop into ``scan_out[38]``; ``scan_in[40]`` into a rotate register
   * - func TT
     - +9.7
     - -55.6
     - ``scan_in[40]``, then ``axi_rdata`` into control's load return register
   * - func FF
     - +109.2
     - -5.3
     - ``scan_in[40]``, ``axi_rdata[200]`` (-3.5)
   * - shift SS
     - +239.7
     - -42.3
     - ``scan_in[40]``, ``scan_in[41]`` (-19.3), ``axi_rdata[130]`` (-9.6)
   * - shift TT
     - +429.2
     - -15.1
     - ``scan_in[40]``
   * - shift FF
     - +534.6
     - +2.8
     -

The cause is the reference of the port budgets. Each budget counts from the mean clock
arrival of the registers. At the top with the partitions' views, and in sign-off, that mean
is the top's own registers' (719.8 ps at SS); flat, it takes in the partitions' 120,000
registers too, which the top's tree delivers 136 ps earlier at SS, 78 ps at TT and 43 ps at FF
(``partition_offset`` in ``vdsp_route``), so the flat reference sits at 609.8 ps at SS. An
input then holds against a reference 110 ps earlier than the top's own flow saw, and an
output has 110 ps less. The fix lies in the top's clock tree: each partition's registers must
arrive with the top's at every corner, not only within bounds at the worse one.

Flat timing on the fourth build
-------------------------------

``make own-views OWN_INPUT=routed`` and ``make own-flat OWN_INPUT=routed OWN_JOBS=2`` on the
rebuilt partitions and the top's fourth build, whose tree balances the partitions against
the top's registers at every corner (``vdsp_route``):

.. list-table:: Worst flat slack on the routed levels, fourth build (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst miss
   * - func SS
     - -28.3
     - -19.8
     - a slice's chain end into ``scan_out[25]`` (``scan_out[38]`` from control -25.5); ``axi_rdata[141]`` into control's load return register
   * - func TT
     - +83.5
     - -8.1
     - ``axi_rdata[151]`` into control's load return register
   * - func FF
     - +141.4
     - -4.7
     - ``axi_rdata`` into control's load return register
   * - shift SS
     - +221.8
     - -24.9
     - ``axi_rdata[141]``, as in func
   * - shift TT
     - +423.0
     - +7.1
     -
   * - shift FF
     - +534.6
     - -8.4
     - ``axi_rdata[200]``

Every level passes inside itself, and the proof of the ``scan_in`` exception holds for all
44 ports. The port misses fell from -118.7 ps of setup and -91.8 ps of hold at SS to the
two kinds left. The setup misses are the partitions' scan outputs into the top's
``scan_out`` ports, which the top's own flow reads as well (-39.1 ps on its final layout).
The hold misses are AXI4 read data into control's load return registers, which sit up to
25 ps behind the flat mean, with control's AXI4 pins right above it and no room on the top
for hold buffers; in control's own sign-off the same inputs meet hold against control's
own mean. Their fix lies inside control, in the clock of those registers or delay on
their inputs, and is open.

Scan shift and flat timing on the fifth build
---------------------------------------------

``scripts/scan_shift.py vdsp`` on the fifth build's first layout failed: every partition
chain reached both its ``scan_out`` port and its new pipeline flop::

   scan_shift: FAIL: vdsp chain from scan_in[0]: after 538 flops it reaches scan_out[0], ('SDFHx1_ASAP7_75t_L', 'scan_out_pipe_0')
   scan_shift: FAIL: 40 of 44 chains of vdsp fail the shift, and the trace found 41 faults (listed above)

The partition side's net had kept the port's name, and the netlist wrote it as the port bit
(sign-off's structure check found the same 40 nets, ``vdsp_route``). With the net renamed,
the second build passes::

   scan_shift: vdsp: 44 chains, 1223 scan flops, 2 lockup latches, 14 flops outside scan
   scan_shift: vdsp: 44 of 44 chains shift 732 bits through at their traced length, 254 s

``make own-views OWN_INPUT=routed`` and ``make own-flat OWN_INPUT=routed OWN_JOBS=2`` on the
second fifth build with the rebuilt partitions:

.. list-table:: Worst flat slack on the routed levels, fifth build (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Fourth build, setup / hold
   * - func SS
     - +16.2 (inside control)
     - +6.6
     - -28.3 / -19.8
   * - func TT
     - +141.7
     - +11.0
     - +83.5 / -8.1
   * - func FF
     - +227.6
     - -3.2
     - +141.4 / -4.7
   * - shift SS
     - +244.6
     - +8.1
     - +221.8 / -24.9
   * - shift TT
     - +439.5
     - +11.0
     - +423.0 / +7.1
   * - shift FF
     - +547.4
     - +6.0
     - +534.6 / -8.4

The pipeline flops removed the setup misses into ``scan_out`` (across the levels +35.0 ps at
SS), and the AXI4 input delay cells the hold misses into control: hold across the levels is
now +6.6 ps at SS and +40.6 ps in shift at SS, against -19.8 ps and -24.9 ps. One hold miss
is left, -3.2 ps at FF in the functional mode, from slice 2's rotate output register
``rot_out_data[79]`` into the top's ``rot_in_data[319]``: the partitions' registers stand
31.8 ps before the top's mean at FF, within the clock target, and the top's flow, which reads
the slice through its view, met this path at +7.4 ps. The fix is a larger hold margin at the
top on the paths out of the partitions, or a closer balance at FF. The targets (``make
own-targets``) have not been run, since they need the top's whole sign-off reports.

The top's static drop with the mesh
-----------------------------------

Sign-off's ir check takes the kit's layer resistances, which give M8 and M9 none, so its figure
for the top leaves out the bump mesh. ``make own-top-drop`` now runs
``scripts/own/top_drop.tcl`` on the top's final database, with M8 and M9 at the extraction
rules' resistance and each partition drawing the power that its sign-off run measured, and
``own-targets`` adds its figure to each partition's sign-off drop along each rail. The target
check was seen to fail on a missing estimate, on a row it cannot read and on a missing rail.
Neither has run on a layout yet: the top is still to be built on the ninth pass and run 17.

On the seventh build
--------------------

The own checks ran on the slice's tenth pass, control's run 18 and the top's seventh build.
The flat timing read netlists and SPEF extracted here from each level's final database
(``make own-views OWN_INPUT=routed``, then ``make own-flat OWN_INPUT=routed OWN_JOBS=2``),
since the top's sign-off, which writes the final views, had not ended.

.. list-table:: Flat timing across the levels, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, all paths
     - Setup, across levels
     - Hold, all paths
     - Hold, across levels
   * - func SS
     - +15.8
     - +34.0
     - +5.0
     - +5.0
   * - func TT
     - +190.0
     - +190.0
     - +9.4
     - +12.4
   * - func FF
     - +274.3
     - +278.5
     - +6.0
     - +6.6
   * - shift SS
     - +221.4
     - +221.4
     - +5.0
     - +5.0

The fifth build's one miss, -3.2 ps of hold at FF into a rotate input, is gone: the paths
across the levels now keep +6.6 ps at FF. The shift mode at TT and FF is given below where it
ended. Scan shift passed through every chain: 8 of the slice at 606 bits, 8 of control at 733
and 44 of the top at 734. The top's drop with the mesh (``make own-top-drop``) is 0.74% on VDD
and 0.77% on VSS at 27.78 mW a slice and 24.02 mW for control. ``make own-targets`` needs the
top's sign-off reports and has not been run; ``own-reset-x`` was not run in this pass.

On the eighth build
-------------------

The eighth build changed only the top's ECO stage, so the partitions' results above stand.
``make own-reset-x`` passed (2,464 samples after the resets, none unknown, one ring answer).
Scan shift passed through all 44 chains of the top at 734 bits (328 s). The top's drop with
the mesh (``make own-top-drop``) is again 0.74% on VDD and 0.77% on VSS, at the power of
control's new whole run (24.02 mW) and the slice's tenth pass (27.78 mW).

The flat timing read sign-off's final netlists and SPEF of every level: the slice's tenth
pass, control's new whole run and the top's eighth build (``make own-flat``). The func SS and
TT runs read them from ``build/signoff/vdsp``. The other four read a copy of the same files,
since the top's whole run was started again and empties its folder first, through the make
rule with ``own_netlist`` and ``own_spef`` pointed at the copy. Every mode and corner passed.

.. list-table:: Flat timing across the levels on sign-off's final views, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, all paths
     - Setup, across levels
     - Hold, all paths
     - Hold, across levels
   * - func SS
     - +15.8
     - +36.6
     - +5.0
     - +5.0
   * - func TT
     - +189.9
     - +189.9
     - +9.4
     - +12.3
   * - func FF
     - +278.5
     - +278.5
     - +1.4
     - +6.6
   * - shift SS
     - +218.6
     - +218.6
     - +5.0
     - +5.0
   * - shift TT
     - +426.1
     - +426.1
     - +9.4
     - +12.3
   * - shift FF
     - +541.0
     - +541.0
     - +1.4
     - +6.6

The worst hold at FF, +1.4 ps, is the top's input ``scan_in[40]`` into the scan input of
``rot_in_data[47]`` through two hold buffers, timed against the port's own input delay at
the clock's insertion. On the seventh build's routed databases the worst hold at FF was +6.0 ps,
inside the partitions.

The targets (``make own-targets``) then read the three levels' final databases, the flat
runs' clock arrivals and the sign-off reports. Every partition's port registers lie within
the 58.8 ps limit of the top's mean at every corner (worst control, 54.3 ps at SS, 39.1 ps
at FF), the channels are 11.66 to 11.99 um, and the drop along each rail is at most 0.929%
on VDD and 0.961% on VSS (the slice's sign-off drop plus the top's with the mesh). Four
checks fail, each listed in ``signoff/pending``::

   targets: FAIL: lane_slice outline 152.604 x 126.360 um (1.208 to 1), frozen at 126.2 x 148.0 um (0.853 to 1)
   targets: FAIL: control utilization 19.73% (cells, taps and SRAMs over the core), 51.0 to 54.0%
   targets: FAIL: control outline 461.160 x 90.720 um (5.083 to 1), frozen at 408.3 x 32.4 um (12.602 to 1)
   targets: FAIL: vdsp outline 646.056 x 266.490 um (2.424 to 1), frozen at 539.8 x 226.5 um (2.383 to 1)

On the top with both ECOs
-------------------------

The top with both ECOs (``vdsp_eco_ab``, see the ECO record) keeps the eighth build's layout
and takes the ECO layouts in its partitions, so the checks that the ECOs can change were run
again on it. Scan shift through the ECO layouts (``make own-eco-checks``) passed on all eight
chains of each: the slice's ECO A layout at 606 bits, 4,311 scan flops and 63 lockup latches
(98 s), and control's ECO B layout at 733 bits, 5,280 scan flops and 73 lockup latches (95 s).
The top's own 44 chains are those of the eighth build, which passed above.

The flat timing (``make own-flat OWN_REVISION=eco_ab``, commit ``a54a273``) read the SPEF of
the sign-off runs ``vdsp_eco_ab``, ``lane_slice_eco_a`` and ``control_eco_b``, and the netlists
that the ECO layouts' scripts and the top's flow wrote. These equal the netlists that sign-off
exports from the same databases: control's ECO B netlist and sign-off's export compare equal
but for the header, and so do the slice's tenth pass and its export. The slice's ECO A
sign-off folder no longer holds its exported netlist. Every mode and corner passed.

.. list-table:: Flat timing of the top with both ECOs, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, all paths
     - Setup, across levels
     - Hold, all paths
     - Hold, across levels
   * - func SS
     - +15.1
     - +36.4
     - +5.1
     - +5.1
   * - func TT
     - +189.7
     - +189.7
     - +9.4
     - +12.4
   * - func FF
     - +278.3
     - +278.3
     - +1.6
     - +6.8
   * - shift SS
     - +218.6
     - +218.6
     - +5.1
     - +5.1
   * - shift TT
     - +426.0
     - +426.0
     - +9.4
     - +12.4
   * - shift FF
     - +540.8
     - +540.8
     - +1.6
     - +6.8

Setup at SS is ECO A's +15.1 ps inside the slices, on a path into ``c_inf`` of lane 0, as in
the slice's own sign-off run. The worst hold at FF, +1.6 ps, is again the top's input
``scan_in[40]`` into ``rot_in_data[47]``. The
target checks (``make own-targets``) were not run on this revision: they read each level's
own database and sign-off folder by the level's name, and the outlines, utilization and
channels that they judge are the eighth build's and the partitions' as above.
