# Sibillini-VDSP

Sibillini-VDSP is a transport-triggered vector DSP core for MIMO detection in a
small-cell baseband modem. Its 24 IEEE binary16 lanes each equalize one
subcarrier, fed by four 96-bit move buses a slice, two scratchpad banks of
two SRAMs in every slice, and a 256-bit AXI4 master. It is built in ASAP7 at
850 MHz as three levels: a lane slice hardened once and placed four times, a
control partition with the sequencer, scalar datapath and AXI4 master, and
the top level with the rotate network, the register ring slave and a
288-bit pass-through bus.

![Placed lane slice: the four scratchpad SRAMs in two stacks at the west and east edges, the six lanes between them](runs/lane_slice_place.png)

The machine, its encoding, latencies and physical plan are in
[doc/specification.rst](doc/specification.rst), every port and register in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named beside them, recorded in `runs/runs.csv`
with the commit they were made on (up to `78bc0b7`; the latest runs are `control_route` run 16 and `lane_slice_route` eighth pass, both signed off on databases of commit `453daa5`, and `vdsp_route` third build on their views, from placement to its final layout and GDS on commits `61dc1f2` to `78bc0b7`). Placement figures are at
SS with scan flops, clock gates, 5% OCV and 35 ps uncertainty, ideal clocks
and estimated wires. Routed figures use extracted parasitics. Every figure
that rests on the SRAMs' typical-only timing, or on a partition's view, is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Multiply-adds per lane per cycle | at least 1.0 | 1.0 | bench `workload` (signoff bench check) |
| Scratchpad bits loaded per lane per cycle | at least 16 | 18 | bench `workload` |
| Bench runs | 12, all pass, under 40 s | 12 pass, 23 to 40 s on a loaded machine | `make bench`; signoff `bench` at every level |
| Coverage of lines and branches | at least 90% | slice 99.7 / 99.5%, control 100 / 100%, top 99.8 / 99.5% | signoff `coverage` in CI |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | slice 30 / 20, control 30 / 20 with the control unit bench as an extra bench, 30 / 19 by the top-level bench alone as at a release, top 30 / 20 | signoff `mutants` in CI |
| Lane slice setup slack after placement | -59 ps | -6.5 ps (fourth pass, slice reshaped to 152.3 x 125.8 um) | `lane_slice_route` |
| Lane slice setup slack, routed | sign-off at 0 | eighth pass, final layout after the clear stage and the ECO stage: +18.3 ps between registers and hold +6.1 ps extracted (-3.5 ps from `scan_en`, which only the flow times); no route markers; sign-off: setup +17.05 ps at SS, hold +6.10 ps at FF, met | `lane_slice_route` eighth pass |
| Control setup slack after placement | -59 ps | -26.2 ps from `scan_en` with ideal clocks, -3.1 ps between registers (upright memories, run 11) | `control_route` |
| Control setup slack, routed | sign-off at 0 | run 16, final layout: +16.2 ps between registers and hold +6.0 ps extracted after the repair and the ECO stage, routed clean; sign-off: setup +10.57 ps at SS, hold +2.92 ps at FF, met | `control_route` run 16 |
| Top setup slack after global route | sign-off at 0 | third build, on the signed-off partitions' views: +29.1 ps, hold +5.2 ps, no overflow (second build +28.2 ps) | `vdsp_route` third build |
| Top setup slack, routed | sign-off at 0 | third build, final layout after the repair's full route and the ECO stage: +32.7 ps, between registers +387.3 ps, hold +6.5 ps at FF and +2.7 ps at SS extracted, no route markers, one pin 2.6 ps over the slew limit | `vdsp_route` third build |
| Lane slice utilization | 47% | 47.0% after global route | `lane_slice_route` |
| Control utilization | 54% | 19.75% on run 16's final layout, missed: its height is set by the upright instruction memories | `control_route` run 16 |
| SLVT share of cells | at most 35% | slice 12.9% (eighth pass), control 8.6% (run 16), top 28.0% (third build), on the final layouts | `lane_slice_route`, `control_route`, `vdsp_route` |
| Clock skew at SS / FF | | on the extracted final layouts: slice 57.7 / 44.0 ps (seventh and eighth passes; 151.8 ps at SS on the fifth), control 54.9 / 39.6 ps (runs 15 and 16, with the store queue's clock gates split; 134.7 / 143.2 ps on run 13); top `clk` 102.3 / 41.2 ps over its own registers (third build, final layout) | `lane_slice_route` eighth pass, `control_route` run 16, `vdsp_route` third build |
| Outline | about 2.5 to 1 | 644.8 x 266.0 um (2.42 to 1), the top's final layout on the routed partitions' outlines (specification, Floorplan) | `vdsp_route` third build |
| Channels between partitions | at most 12 um | 11.88, 11.88, 11.88; north 11.88 | top trial floorplan |
| Static IR drop | 0.6% a partition, 2.4% top | not measured yet | |
| Placed cells | about 139,000 | about 236,900 (4 x 46,843 + 34,470 + 15,035 top, on the final layouts), missed: six lanes is the fewest allowed | `lane_slice_route`, `control_route`, `vdsp_route` |
| Whole sign-off at every level | SIGNOFF PASS | control: SIGNOFF PASS, 27 checks pass (run 16); slice: SIGNOFF PASS, 27 checks pass (eighth pass); both on databases of commit `453daa5`, recorded; top not run | `control_route` run 16, `lane_slice_route` eighth pass |

## Status

The RTL, the reference model and the top-level bench are complete at six
lanes a slice (24 lanes; the specification's Sizing section gives the
reason). Every bench run passes at every level, the mutant bars are met with
one survivor left in control, and coverage is in CI. The design review's
second reading gave six cases (DR-14 to DR-19 in the review table).

The routing passes changed the design in four ways. Control's global route
overflowed at 35 um of height, because about 1,900 nets cross its middle.
Turned R90 to fit a short partition, the instruction memories' pins had no
access for the detailed router (every fourth pin lies beside the end of one of
the macro's M4 supply bars), so they now stand upright at control's two ends,
facing the rows. That makes control 460.5 x 90.7 um (about 20% utilization
against the planned 54%), and the slice is reshaped to 152.3 x 125.8 um so
that the top keeps its 2.5 to 1 outline. Every partition input enters a plain
register before any clock-gate enable (commit `87a5679`), and control's ring
registers take their reset from the hold register instead of `rst_n`, which
missed by 28 ps across the partition (commit `6daaf05`).

On these floorplans both partitions reached GDS in the last pass (control
`control_route` run 12, the slice `lane_slice_route` fifth pass); its
detailed-route, repair and sign-off figures stand in the table above and in
`signoff/pending`. The RTL is frozen at commit `6daaf05`, the last change to
`rtl/`: later RTL changes need a reason from a report, a review or a failing
test, and the specification's Floorplan section gives the measured outlines.

The pass before this one, on a new machine, rebuilt every stage from the
committed scripts and repeated the earlier figures exactly at the same thread
counts, then fixed registers and clock cells in place after the tree's
balancing and split wide clock leaves. Sign-off's functional mode holds
`scan_en` and `test_mode` at 0, and the AXI4 and partition port bits that six
lanes leave constant or unread are listed with their reasons.

The latest pass found where control's skew came from: the store queue's seven
widest clock gates each drove registers spread over 260 to 340 um, and the
tree under each one gate carried the clock across the partition on long
upper nets, whose wire delay a tree balanced at SS cannot match at FF. Those
gates are now split after global placement into copies at the centres of
their registers (sign-off's equivalence check passed them), and control's
skew on its extracted detailed route fell from 134.7 / 143.2 ps to
54.6 / 39.4 ps at SS / FF, with -23.2 ps between registers and -7.8 ps of
hold. The slice's seventh pass reads -19.0 ps and -7.0 ps of hold on its
extracted detailed route (-51.2 ps on the fifth).

The repair on the routed wires stopped in its route on both partitions on a
scan pin without an access point (DRT-1231). The router's source shows the
cause: a new session computes the pins' access points afresh, and an old wire
may end on a pin where no access point now stands. The repair stage therefore
writes its database before the route, and a new session routes again from it
with the wires off around each pin where the router stopped. Control's repair
then routed clean after one retry; the slice's needed two and ended with 17
markers at the control port window, every one a signal wire against the M3
pad of a supply via stack from the M2 rails to the M5 straps. A clear stage
after the repair (`5_4_clear`) takes out each stack that such a marker
touches, since the rail keeps its feeds through the stacks 2.16 um away on
either side, and routes the markers' nets again: the slice's 17 markers fell
to none in 12 iterations, and the slice's routing and LVS checks now pass.

A last stage on the routed database swaps threshold flavours only, which the
kit draws alike but for the implant, so that no wire changes and no router
runs: along each worst setup path within 15 ps every cell with an SLVT
flavour takes it, and each path below the hold floor at FF first loses its own
swaps and then gives other cells the next slower flavour where setup keeps
10 ps. The floor is 6.0 ps, since flat timing reads hold inside a block 4 to
6 ps worse than the block alone. The ECO and final stages read the extraction
before the constraints, so that the port budgets sit at a register chosen on
the extracted tree, as sign-off's do.

The top's functional constraints now drop the setup check from its `scan_in`
ports. The partitions' timing views time those ports into their scan flops'
SI setup arcs with nothing of `scan_en`, and the kit's SI setup arc has no
condition on SE, so no case analysis removes them: all of the top's -114.4 ps
after global route lay there. `scripts/own/scan_in_proof.tcl` proves the
exception by structure (every endpoint behind `scan_in` is an SI pin whose SE
is held at 0), and the flat timing runs it in the functional mode; on the
partitions' placed databases it passes, and it fails without the case
analysis; on the flat top placed on the final views it passes for all 44
ports (`runs/own_checks.rst`).

The last pass rebuilt control on a new machine with an empty build folder
(`control_route` run 16): every stage up to the ECO repeated run 15's figures
exactly, and the ECO stage with the 6.0 ps floor gave +16.2 ps between
registers and +6.0 ps of hold. Its first whole sign-off run failed only on six
pins over the 320 ps slew limit, all on the net of one flop that the ECO stage
had slowed for hold; the stage now takes back a slowing swap that adds a slew
miss, and control's second run gave SIGNOFF PASS (setup +10.57 ps, hold +2.92
ps). Control's last surviving mutant is caught by the control unit bench,
which sign-off now runs as an extra bench (`runs/signoff_mutants.rst`). The
slice was rebuilt beside it (`lane_slice_route` eighth pass), repeated the
seventh pass's figures up to the ECO stage, and gave SIGNOFF PASS (setup
+17.05 ps, hold +6.10 ps). The top was then built again on both partitions'
views: with the `scan_in` exception its global route meets at +28.2 ps with
hold +4.5 ps and no overflow, and its detailed route ended clean. The repair
on the extracted wires then put hold buffers on the 288 pass-through inputs in
the band beside the stage-1 registers, whose route stalled at 50 markers; its
fix (delay cells as the input buffers, or a wider band) reruns the top from
placement (`vdsp_route`).

| Item | State |
|---|---|
| Specification, interface, review table | written; DR-14 to DR-19 found after the first review |
| RTL and bench | complete; partition inputs registered before every enable; ring registers reset from the hold register; frozen at `6daaf05` |
| Mutants and coverage | in CI; control's last survivor is caught by the control unit bench, run as an extra bench, but survives the top-level bench alone, which is what counts at a release (listed in `signoff/pending`) |
| Lane slice | eighth pass (rebuilt, figures as the seventh up to the ECO): repair on the routed wires after two retries (17 markers), clear stage to none, ECO +18.3 ps between registers and hold +6.1 ps, final layout, GDS and views; whole sign-off SIGNOFF PASS, recorded |
| Control | run 16 (rebuilt): routed clean, repair clean after one retry, ECO +16.2 ps and hold +6.0 ps, final layout, GDS and views; whole sign-off SIGNOFF PASS, recorded |
| Top | second build, on the signed-off partitions' views: placed, clock trees built, global route without overflow and met (+28.2 ps, hold +4.5 ps); detailed route clean in 18.4 minutes (-18.4 ps from the core reset synchronizer, hold -15.6 ps at the pass-through inputs on the extracted wires); the repair's route over the hold buffers at the pass-through inputs stalled at 50 markers and was stopped, so no GDS or sign-off run yet (`vdsp_route`) |
| Own checks (`make own-checks`) | written and each seen to fail on planted faults (`own_checks`); reset and scan shift pass; the proof of the `scan_in` exception passes on both partitions and on the flat top; flat timing on placed inputs fails at -55.2 ps into `scan_out[38]` (func, SS); flat timing and targets on routed levels wait for a routed top |
| Whole sign-off, RTL freeze | RTL frozen at `6daaf05`, outlines in the specification; control and slice SIGNOFF PASS (recorded); top open |
| ECO A and ECO B | not started |

## Using the repository

You need the installed `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
Nothing of the kit is copied into the repository.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the lock, the model's self-test, design, bench, mutants and coverage at every level, the lane slice through global placement with the floorplan check, and `signoff run --early` on every level (about 20 minutes on an idle 15-core machine, 39 minutes at commit `e451d4c` beside flow runs) |
| `make bench` | The twelve top-level bench runs on the RTL |
| `make unit` | The unit benches of the slice, control and top |
| `make place LEVEL=lane_slice` | Synthesis, scan, floorplan, power grid and placement of one level; databases in `build/LEVEL/` |
| `make route LEVEL=lane_slice` | The same level on through the clock tree, routing, repair on the routed wires, the threshold-swap ECO and fill to `6_final.odb` and `6_final.gds` |
| `make top-gds` | The top from the partitions' routed views to its GDS |
| `make own-checks` | The project's own checks: four-state reset simulation (Icarus), scan shift through every chain, flat timing in OpenSTA, and the targets that `signoff` does not measure |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` at each, then the own checks (hours; outside CI) |
| `python3 -m model.gen_cases` | Rewrites the test programs in `tests/cases/` |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage reruns when the content of its inputs changes.
