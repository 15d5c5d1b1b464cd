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
with the commit they were made on (up to `d4d7a45`; the latest runs are `control_route` run 16 and `lane_slice_route` eighth pass, both rebuilt and signed off again at commit `0ad32fe`, and `vdsp_route` fifth build on their views, from its scan stage to its final layout and GDS on commit `d4d7a45` scripts). Placement figures are at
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
| Top setup slack after global route | sign-off at 0 | fifth build, on the signed-off partitions' views: +32.7 ps, hold +5.0 ps, no overflow | `vdsp_route` fifth build |
| Top setup slack, routed | sign-off at 0 | fifth build, final layout: +41.5 ps at SS and hold +7.4 ps extracted, no route markers, no pin over a limit; sign-off's timing group alone: setup +41.5 ps, hold +5.7 ps, met; its clocks check fails on 16 scan output pipeline flops (port skew 71.9 ps at SS, clock slew 119 ps at TT) | `vdsp_route` fifth build |
| Lane slice utilization | 47% | 47.0% after global route | `lane_slice_route` |
| Control utilization | 54% | 19.75% on run 16's final layout, missed: its height is set by the upright instruction memories | `control_route` run 16 |
| SLVT share of cells | at most 35% | slice 12.9% (eighth pass), control 8.6% (run 16), top 27.4% (fifth build), on the final layouts | `lane_slice_route`, `control_route`, `vdsp_route` |
| Clock skew at SS / FF | | on the extracted final layouts: slice 57.7 / 44.0 ps (eighth pass), control 54.9 / 39.6 ps (run 16, with the store queue's clock gates split; 134.7 / 143.2 ps on run 13); top `clk` 107.5 / 87.5 ps over its own registers (fifth build) | `lane_slice_route` eighth pass, `control_route` run 16, `vdsp_route` fifth build |
| Partitions' registers against the top's mean clock | at most 58.8 ps (5% of the core period) | fifth build, final layout, from the flow's tree report: +28.5 ps at SS, -15.0 ps at TT, -31.8 ps at FF (worst; third build -136.0 ps at SS); the own check across the levels has not been run on it | `vdsp_route` fifth build |
| Outline | about 2.5 to 1 | 644.8 x 266.0 um (2.42 to 1), the top's final layout on the routed partitions' outlines (specification, Floorplan) | `vdsp_route` fifth build |
| Channels between partitions | at most 12 um | 11.88, 11.88, 11.88; north 11.88 | top trial floorplan |
| Static IR drop | 0.6% a partition, 2.4% top | not measured yet | |
| Placed cells | about 139,000 | about 237,200 (4 x 46,843 + 34,470 + 15,400 top, on the final layouts), missed: six lanes is the fewest allowed | `lane_slice_route`, `control_route`, `vdsp_route` |
| Whole sign-off at every level | SIGNOFF PASS | control: SIGNOFF PASS, 27 checks pass (run 16, again at commit `0ad32fe`); slice: SIGNOFF PASS, 27 checks pass (eighth pass, again at `0ad32fe`); both recorded; top: no whole run has ended (killed out of memory in the routing check twice); on the fifth build, structure passes, timing fails only on the pipeline flops' clocks, and LVS fails on six groups of partition output pins that share a net inside the partition | `control_route` run 16, `lane_slice_route` eighth pass, `vdsp_route` fifth build |

## Status

The RTL, the reference model and the top-level bench are complete at six
lanes a slice (24 lanes; the specification's Sizing section gives the
reason). Every bench run passes at every level, the mutant bars are met with
one survivor left in control, and coverage is in CI. The RTL is frozen at
commit `6daaf05`, the last change to `rtl/`, and the specification's
Floorplan section gives the measured outlines.

Both partitions are routed clean and signed off: control (`control_route`
run 16) and the slice (`lane_slice_route` eighth pass) gave SIGNOFF PASS on
databases of commit `453daa5`, recorded. Their flows repeat exactly at the
same thread counts: on the latest machine, built from an empty build folder
side by side, control repeated run 16's figures at every stage to its final
layout. Routing changed the plan in a few places, each told in the run
records: control's instruction memories stand upright, the slice is
reshaped to keep the top's 2.5 to 1 outline, a clear stage removes supply
via stacks under the slice's last route markers, and a last stage swaps only
threshold flavours on the routed database.

The top's clock tree now brings the partitions' registers to the top's own at
every corner. On the third build they arrived 136 ps before the top's at SS and
43 ps before at FF, because their clock paths hold about 90 ps of wire delay,
which does not scale with the corner, against 20 ps on the top's. The tree now
repeats its trunk and branches every 45 um, delays the top's registers by a
line of the same buffers and hops, and balances once more on the detailed
route's extraction before the repair stage routes the whole top again. On the
fourth build's final layout the partitions sit within +22.3 ps at SS and
-25.9 ps at FF of the top's mean (limit 58.8 ps), and flat timing's port misses
fell from -118.7 ps of setup and -91.8 ps of hold to -28.3 ps and -19.8 ps.

The balance uncovered paths that the early partition clock had hidden, and the
fifth build closes the flow's figures on them. Each partition's scan chain now
ends in a flop of the top beside its `scan_out` port, since the partitions'
clock-to-pin time with the route down a channel took more than the half period
that the functional mode gives those ports, and each AXI4 input passes a delay
cell for the hold that flat timing reads into control. The final layout has
+41.5 ps of setup, +7.4 ps of hold, no route marker and no pin over a limit.

Sign-off of the top is open. No whole run has ended: the routing check's process
grew past the machine's 48 GiB and was killed, once beside other runs and once
alone; a swap file has since been added. Run alone on the fifth build, its
structure group passes, its timing group meets setup and hold but fails the
clocks check on 16 scan output pipeline flops at the strip's ends (71.9 ps from
the port registers' mean at SS, 119 ps of clock slew at TT), and LVS finds six
shorts where a partition drives several output pins from one net (tied AXI4
fields in control, equal store bits in the slice). The last needs both
partitions rebuilt with a driver for every output port.

| Item | State |
|---|---|
| Specification, interface, review table | written; DR-14 to DR-19 found after the first review |
| RTL and bench | complete; partition inputs registered before every enable; ring registers reset from the hold register; frozen at `6daaf05` |
| Mutants and coverage | in CI; control's last survivor is caught by the control unit bench, run as an extra bench, but survives the top-level bench alone, which is what counts at a release (listed in `signoff/pending`) |
| Lane slice | eighth pass, rebuilt twice from an empty build folder with identical figures: ECO +18.3 ps between registers and hold +6.1 ps, final layout, GDS and views; whole sign-off SIGNOFF PASS, recorded (again at commit `0ad32fe`) |
| Control | run 16, rebuilt twice from an empty build folder with identical figures: routed clean, ECO +16.2 ps and hold +6.0 ps, final layout, GDS and views; whole sign-off SIGNOFF PASS, recorded (again at commit `0ad32fe`) |
| Top | fifth build: final layout and GDS on the signed-off partitions' views, +41.5 ps setup and +7.4 ps hold extracted, partitions within +28.5 / -31.8 ps of the top's mean at SS / FF, scan output pipeline flops and AXI4 input delay cells; sign-off groups run alone: structure passes, timing fails on the pipeline flops' clocks, LVS on six shared partition output nets; no whole run has ended (`vdsp_route`) |
| Own checks (`make own-checks`) | written and each seen to fail on planted faults (`own_checks`); on the fifth build's routed levels flat timing passes inside every level and at every corner and mode but one, -3.2 ps of hold at FF from slice 2's rotate output into the top; scan shift passes through all 44 chains (it failed on the fifth build's first layout, whose netlist joined each chain end to its port); reset passed on the third build; targets not yet run, as they need the top's whole sign-off reports |
| Whole sign-off, RTL freeze | RTL frozen at `6daaf05`, outlines in the specification; control and slice SIGNOFF PASS (recorded); top open (no whole run has ended; its clocks and LVS checks fail on the fifth build); `make signoff` builds the partitions side by side from an empty build folder, and its top and sign-off steps have not yet run in one pass |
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
