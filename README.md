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
with the commit they were made on (up to `ee7afd7`; the latest runs are `control_route` run 16 and `lane_slice_route` eighth pass, both rebuilt and signed off again at commit `0ad32fe`, and `vdsp_route` fourth build on their views, from placement to its final layout and GDS on commit `c073847` scripts). Placement figures are at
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
| Top setup slack after global route | sign-off at 0 | fourth build, on the signed-off partitions' views with the tree balanced at every corner: -0.0 ps, hold +5.2 ps, no overflow (third build +29.1 ps with the partitions 136 ps early at SS) | `vdsp_route` fourth build |
| Top setup slack, routed | sign-off at 0 | fourth build, final layout: -39.1 ps, missed, on five partition scan outputs into the `scan_out` ports (functional mode, half the core period), which the third build's early partition clock had hidden; between registers +397.0 ps, hold +3.2 ps extracted, no route markers, two pins 12 ps over the slew limit | `vdsp_route` fourth build |
| Lane slice utilization | 47% | 47.0% after global route | `lane_slice_route` |
| Control utilization | 54% | 19.75% on run 16's final layout, missed: its height is set by the upright instruction memories | `control_route` run 16 |
| SLVT share of cells | at most 35% | slice 12.9% (eighth pass), control 8.6% (run 16), top 28.2% (fourth build), on the final layouts | `lane_slice_route`, `control_route`, `vdsp_route` |
| Clock skew at SS / FF | | on the extracted final layouts: slice 57.7 / 44.0 ps (eighth pass), control 54.9 / 39.6 ps (run 16, with the store queue's clock gates split; 134.7 / 143.2 ps on run 13); top `clk` 104.1 / 51.0 ps over its own registers (fourth build) | `lane_slice_route` eighth pass, `control_route` run 16, `vdsp_route` fourth build |
| Partitions' registers against the top's mean clock | at most 58.8 ps (5% of the core period) | fourth build, final layout, from the flow's tree report: +5.1 to +22.3 ps at SS, -13.3 ps at TT (worst), -25.9 to -3.3 ps at FF (third build: -136.0 ps at SS); the own check across the levels has not been run on it | `vdsp_route` fourth build |
| Outline | about 2.5 to 1 | 644.8 x 266.0 um (2.42 to 1), the top's final layout on the routed partitions' outlines (specification, Floorplan) | `vdsp_route` fourth build |
| Channels between partitions | at most 12 um | 11.88, 11.88, 11.88; north 11.88 | top trial floorplan |
| Static IR drop | 0.6% a partition, 2.4% top | not measured yet | |
| Placed cells | about 139,000 | about 236,900 (4 x 46,843 + 34,470 + 15,026 top, on the final layouts), missed: six lanes is the fewest allowed | `lane_slice_route`, `control_route`, `vdsp_route` |
| Whole sign-off at every level | SIGNOFF PASS | control: SIGNOFF PASS, 27 checks pass (run 16, again at commit `0ad32fe`); slice: SIGNOFF PASS, 27 checks pass (eighth pass, again at `0ad32fe`); both recorded; top: no run has ended, the fourth build's passed 13 checks before it was killed out of memory in the routing check | `control_route` run 16, `lane_slice_route` eighth pass, `vdsp_route` fourth build |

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

What that balance uncovered is open. Five partition scan outputs miss setup into
the top's `scan_out` ports (-39.1 ps on the final layout), since the route from a
partition's scan pin to its port on the south edge takes up to 245 ps, and AXI4
read data into control's load return registers misses hold in flat timing
(-19.8 ps at SS). The whole sign-off run on the fourth build passed its first 13
checks, crossings and the grid among them, and was then killed by the kernel
when its routing check's process reached 45.6 GB beside the own flat timing
runs; it is to be run again alone. A run of its timing group alone failed only on
those scan outputs (-42.1 ps at SS, six endpoints) and the two slew pins, with
hold met at +3.2 ps.

| Item | State |
|---|---|
| Specification, interface, review table | written; DR-14 to DR-19 found after the first review |
| RTL and bench | complete; partition inputs registered before every enable; ring registers reset from the hold register; frozen at `6daaf05` |
| Mutants and coverage | in CI; control's last survivor is caught by the control unit bench, run as an extra bench, but survives the top-level bench alone, which is what counts at a release (listed in `signoff/pending`) |
| Lane slice | eighth pass, rebuilt twice from an empty build folder with identical figures: ECO +18.3 ps between registers and hold +6.1 ps, final layout, GDS and views; whole sign-off SIGNOFF PASS, recorded (again at commit `0ad32fe`) |
| Control | run 16, rebuilt twice from an empty build folder with identical figures: routed clean, ECO +16.2 ps and hold +6.0 ps, final layout, GDS and views; whole sign-off SIGNOFF PASS, recorded (again at commit `0ad32fe`) |
| Top | fourth build: final layout and GDS on the signed-off partitions' views, the tree balanced at every corner (+22.3 / -25.9 ps at SS / FF), -39.1 ps on five partition scan outputs into the `scan_out` ports, hold +3.2 ps, two slew pins; its whole sign-off run passed 13 checks and was killed out of memory in the routing check (`vdsp_route`) |
| Own checks (`make own-checks`) | written and each seen to fail on planted faults (`own_checks`); on the fourth build's routed levels flat timing passes inside every level and misses at the ports (-28.3 ps setup into `scan_out`, -19.8 ps hold from `axi_rdata` into control at SS); reset and scan shift passed on the third build; targets not yet run, as they need the top's sign-off reports |
| Whole sign-off, RTL freeze | RTL frozen at `6daaf05`, outlines in the specification; control and slice SIGNOFF PASS (recorded); top open; `make signoff` builds the partitions side by side from an empty build folder, and its top and sign-off steps have not yet run in one pass |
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
