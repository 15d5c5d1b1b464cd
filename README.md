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
with the commit they were made on (up to `d5040e0`; the latest runs are `lane_slice_route` seventh pass and `control_route` run 15, each with its repair on the routed wires and threshold-swap ECO, and `vdsp_route` on the routed views). Placement figures are at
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
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | slice 30 / 20, control 30 / 19, top 30 / 20 | signoff `mutants` in CI |
| Lane slice setup slack after placement | -59 ps | -6.5 ps (fourth pass, slice reshaped to 152.3 x 125.8 um) | `lane_slice_route` |
| Lane slice setup slack, routed | sign-off at 0 | seventh pass, final layout: +18.3 ps between registers and hold +3.6 ps extracted after the repair on the routed wires (-33.1 ps) and the threshold-swap ECO (-3.4 ps from `scan_en`, which only the flow times); 17 route markers left at the control port window; sign-off: setup +17.1 ps, hold +3.6 ps, met | `lane_slice_route` |
| Control setup slack after placement | -59 ps | -26.2 ps from `scan_en` with ideal clocks, -3.1 ps between registers (upright memories, run 11) | `control_route` |
| Control setup slack, routed | sign-off at 0 | run 15, final layout: +16.2 ps and hold +0.5 ps extracted after the repair and the threshold-swap ECO, routed clean; sign-off: setup +14.5 ps, hold -0.19 ps at one input at FF, open | `control_route` run 15 |
| Top setup slack after global route | sign-off at 0 | on the partitions' routed views: -114.4 ps, all at `scan_in` ports that only the flow times at the core clock (functional paths +147.5 ps), no overflow; detailed route stopped after its first iteration (6,684 markers) | `vdsp_route` |
| Lane slice utilization | 47% | 47.0% after global route | `lane_slice_route` |
| Control utilization | 54% | 19.75% on run 15's final layout, missed: its height is set by the upright instruction memories | `control_route` |
| SLVT share of cells | at most 35% | slice 13.0%, control 8.6% on the final layouts; top 29.8% after its global route on the routed views | `lane_slice_route`, `control_route`, `vdsp_route` |
| Clock skew at SS / FF | | on the extracted final layouts: slice 57.7 / 44.0 ps (seventh pass; 151.8 ps at SS on the fifth), control 54.9 / 39.6 ps (run 15, with the store queue's clock gates split; 134.7 / 143.2 ps on run 13) | `lane_slice_route` seventh pass, `control_route` run 15 |
| Outline | about 2.5 to 1 | 644.8 x 266.0 um (2.42 to 1) in the top's floorplan on the routed partitions' outlines, fixed with the RTL (specification, Floorplan) | `vdsp_route` |
| Channels between partitions | at most 12 um | 11.88, 11.88, 11.88; north 11.88 | top trial floorplan |
| Static IR drop | 0.6% a partition, 2.4% top | not measured yet | |
| Placed cells | about 139,000 | about 236,000 (4 x 46,843 + 34,470 on the final layouts, 14,443 top after its global route), missed: six lanes is the fewest allowed | `lane_slice_route`, `control_route`, `vdsp_route` |
| Whole sign-off at every level | SIGNOFF PASS | on the final layouts (databases of commit `d5040e0`): control: SIGNOFF OPEN, 26 checks pass, slack open (hold -0.19 ps at one input at FF; setup met); slice: SIGNOFF FAIL, 25 checks pass, LVS (3 shorts) and routing (17 markers) fail, all at the control port window; top not run | `control_route` run 15, `lane_slice_route` seventh pass |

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
then routed clean in five iterations (+1.0 ps between registers, hold
+3.0 ps); the slice's needed two such retries and ended its 22 iterations
with 17 markers, all at the control port window, and read -33.1 ps, since
the nets routed again around its new cells took longer detours.

A last stage on the routed database now swaps threshold flavours only, which
the kit draws alike but for the implant, so that no wire changes and no router
runs: along each worst setup path within 15 ps, every cell with an SLVT
flavour takes it, and swaps that take a path's hold below its floor are taken
back. The resizer's own swap move could not serve, since its timing updates
took the detailed wires off 70 nets, which the stage's own check caught. A
stopped sign-off run also showed that the flow's routed stages read their
constraints before the extraction, so the port budgets sat at a register
chosen on an unwired clock tree (an input met by 18 ps in the flow missed by
6.4 ps in sign-off); the ECO and final stages now read the extraction first.
On the final layouts the slice reads +18.3 ps between registers and hold
+3.6 ps, and control +16.2 ps and hold +0.5 ps. The top was then built on the
partitions' routed views. The whole sign-off runs on these final layouts,
and the top's detailed route, are in the table above and below.

| Item | State |
|---|---|
| Specification, interface, review table | written; DR-14 to DR-19 found after the first review |
| RTL and bench | complete; partition inputs registered before every enable; ring registers reset from the hold register; frozen at `6daaf05` |
| Mutants and coverage | in CI; control survivor 91 open |
| Lane slice | seventh pass (registers fixed with the tree): -19.0 ps and 25 markers on its detailed route; repair on the routed wires after two retries (17 markers at the control port window, -33.1 ps, hold +4.9 ps); threshold-swap ECO +18.3 ps between registers, hold +3.6 ps; final layout, GDS and views written |
| Control | run 15 (store-queue clock gates split): routed clean, -23.2 ps between registers; repair on the routed wires clean after one retry (+1.0 ps between registers, hold +3.0 ps); threshold-swap ECO +16.2 ps, hold +0.5 ps; final layout, GDS and views written |
| Top | on the routed views: placed, clock trees built, global route without overflow (-114.4 ps at `scan_in` ports only); detailed route stopped after its first iteration (6,684 markers); no GDS or sign-off run yet (`vdsp_route`) |
| Own checks (`make own-checks`) | written and each seen to fail on planted faults (`own_checks`); reset and scan shift pass, flat timing and targets fail until every level is routed |
| Whole sign-off, RTL freeze | control and slice run in full on their final layouts (open items listed in `signoff/pending`); top open; RTL frozen at `6daaf05`, outlines in the specification |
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
