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
with the commit they were made on (up to `a54a273`; the latest partition runs are `lane_slice_route` tenth pass and `control_route` run 18, made with the slew stage of commit `61b7e7d` and signed off at `957f13f` and `e882551`; the ECOs in `eco` at `957f13f` and `219f34f`, whose layouts the shared procedures of `24cc7b6` repeat byte for byte; the latest top run is `vdsp_route` eighth build on the tenth pass's and run 18's views, at `e882551`, signed off again with both ECO layouts in it as `vdsp_eco_ab` at `a54a273`). Placement figures are at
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
| Lane slice setup slack, routed | sign-off at 0 | tenth pass, final layout: +15.8 ps between registers and hold +6.0 ps extracted; no route markers; sign-off: SIGNOFF PASS, setup +15.8 ps at SS and hold +6.0 ps at FF in both modes | `lane_slice_route` tenth pass |
| Control setup slack after placement | -59 ps | -26.2 ps from `scan_en` with ideal clocks, -3.1 ps between registers (upright memories, run 11) | `control_route` |
| Control setup slack, routed | sign-off at 0 | run 18, final layout: +16.1 ps between registers and hold +3.4 ps extracted (+9.7 ps overall), routed clean; sign-off: SIGNOFF PASS, setup +12.6 ps at SS and hold +3.3 ps at FF | `control_route` run 18, `vdsp_route` |
| Top setup slack after global route | sign-off at 0 | seventh and eighth build, on the tenth pass's and run 18's views: +40.2 ps, hold +5.1 ps, no overflow | `vdsp_route` seventh build |
| Top setup slack, routed | sign-off at 0 | eighth build, final layout on the tenth pass's and run 18's views: +44.5 ps at SS and hold +12.7 ps at FF, no route marker, no pin over a limit; sign-off: SIGNOFF PASS, setup +44.5 ps and hold +12.7 ps; flat timing across the levels on sign-off's final views: every mode passed at SS, TT and FF, setup +15.8 ps at SS and hold +1.4 ps at FF (a `scan_in` port), +6.6 ps across the levels | `vdsp_route` eighth build, `own_checks` |
| Lane slice utilization | 47% | 47.0% after global route | `lane_slice_route` |
| Control utilization | 54% | 19.73% on run 18's final layout (`make own-targets`), missed: its height is set by the upright instruction memories | `control_route` run 18, `own_checks` |
| SLVT share of cells | at most 35% | slice 13.4% (tenth pass), control 8.8% (run 18), top 26.5% (eighth build), on the final layouts | `lane_slice_route`, `control_route`, `vdsp_route` |
| Clock skew at SS / FF | | on the extracted final layouts: slice 41.0 / 29.2 ps (tenth pass), control 65.7 / 51.2 ps (run 18); top `clk` 99.4 / 59.4 ps over its own registers (eighth build) | `lane_slice_route` tenth pass, `control_route` run 18, `vdsp_route` eighth build |
| Partitions' registers against the top's mean clock | at most 58.8 ps (5% of the core period) | eighth build, flat timing on sign-off's final views (`make own-targets`): worst control, 54.3 ps at SS, 27.8 ps at TT and 39.1 ps at FF; the slices within 31.5 ps; sign-off's clocks check passed | `own_checks`, `vdsp_route` eighth build |
| Outline | about 2.5 to 1 | 646.1 x 266.5 um (2.42 to 1) on the routed partitions' outlines, missed against the outline frozen with the RTL (539.8 x 226.5 um), as are the slice's and control's (listed in `signoff/pending`) | `vdsp_route` eighth build, `own_checks` |
| Channels between partitions | at most 12 um | 11.88, 11.88, 11.88; north 11.88 | top trial floorplan |
| Static IR drop | 3% a rail in all; shares 0.6% a partition, 2.4% top | partitions by sign-off's ir check: slice 0.19% on VDD and VSS (tenth pass), control 0.16% on VDD and 0.14% on VSS (run 18); top: sign-off's ir check 0.82% / 0.85% without the bump mesh, and the project's own estimate with the M8 and M9 mesh at the partitions' measured power (`make own-top-drop`) 0.74% / 0.77%; along each rail at most 0.93% on VDD and 0.96% on VSS (`make own-targets`) | `lane_slice_route` tenth pass, `control_route` run 18, `vdsp_route` eighth build, `own_checks` |
| Placed cells | about 139,000 | about 236,000 (4 x 46,550 + 34,507 + 15,882 top, on the final layouts), missed: six lanes is the fewest allowed | `lane_slice_route`, `control_route`, `vdsp_route` |
| Whole sign-off at every level | SIGNOFF PASS | slice (tenth pass), control (run 18), top (eighth build), ECO A, ECO B, and the top with both ECO layouts in it: SIGNOFF PASS each (the last at setup +44.0 ps, hold +12.7 ps, 146.89 mW); `make signoff` has not yet run in one pass | `lane_slice_route` tenth pass, `control_route` run 18, `vdsp_route` eighth build, `eco` |

## Status

The RTL, the reference model and the top-level bench are complete at six
lanes a slice (24 lanes; the specification's Sizing section gives the
reason). The RTL was frozen at commit `6daaf05` and changed once since, in
the lane slice alone, for two failing cases of the bench: a lower move that
does nothing no longer names the shared vector read port's register, and a
bank trigger with an opcode other than load or store no longer touches its
bank. The generated case `idle_moves`, run within `isa`, fails on the frozen
RTL and passes now; all twelve bench runs pass, and the slice's mutant and
coverage bars hold.

The shift mode now times `scan_en` at the shift clock at every level, with
only `test_mode` held by case analysis, so the switch between shift and
capture has setup and hold checks. The top's ring request crossing is
declared qualified, and its static entry lists only control's tied AXI4 bits.

Both partitions were built again from synthesis on commit `6cf4501` scripts
(`lane_slice_route` ninth pass, `control_route` run 17). Every output port
of a partition now has a driver of its own, where synthesis had joined equal
or constant outputs on one net, which the top's LVS read as shorts: a moved
constant port gets a tie cell of its own, and the final stage renames a net
that keeps the moved port's name. A slew stage on the routed wires (`flow/common/slew.tcl`) now swaps or
splits every net near the slew limit on the extraction and routes the
changed nets again. The slice's tenth pass and control's run 18 are signed off (SIGNOFF PASS).

The top's flow gives the 40 scan output pipeline flops clock leaves of
their own and repairs hold after routing, for the fixed clock insertion of
the partitions' views. Its ECO stage gives every tied pin a tie cell of its
own. The eighth build on the tenth pass's and run 18's views is signed off
(SIGNOFF PASS), and the project's own checks pass on it but for the outlines
and control's utilization, which miss the plan.

ECO A and ECO B are RTL and test patches applied to a copy (`eco/`, `make
eco-bench ECO=a`) and scripts on the partitions' final databases (`make
eco-layout ECO=a`, `make eco-signoff ECO=a`). ECO B adds 6 cells to control's
run 18 and is signed off (SIGNOFF PASS). ECO A adds 366 cells to the slice's
tenth pass and takes 164 threshold swaps for the setup that its gates cost
(+15.1 ps between registers, hold +6.0 ps, no route marker), and is signed
off as well (SIGNOFF PASS, `eco`). Neither ECO changes a partition's ports,
pins, outline or clock tree, so the top's eighth build carries both as it
stands: with the ECO layouts' views and GDS, and the RTL, bench and cases of
a copy with both ECOs applied (`make eco-top-signoff`), it is signed off
again (SIGNOFF PASS, `vdsp_eco_ab`), and the project's own flat timing and
scan shift pass on it.

| Item | State |
|---|---|
| Specification, interface, review table | written; DR-14 to DR-19 found after the first review |
| RTL and bench | complete; frozen at `6daaf05`, then two lane slice mends with their failing case `idle_moves` (commit `a8926ec`) |
| Mutants and coverage | in CI; control's last survivor is caught by the control unit bench, run as an extra bench, but survives the top-level bench alone, which is what counts at a release (listed in `signoff/pending`) |
| Lane slice | tenth pass (commit `61b7e7d` scripts): routed clean, +15.8 ps between registers and hold +6.0 ps, final layout, GDS and views; SIGNOFF PASS |
| Control | run 18 (commit `61b7e7d` scripts): routed clean, +16.1 ps between registers and hold +3.4 ps, no pin over the slew limit, final layout, GDS and views; SIGNOFF PASS |
| Top | eighth build on the tenth pass's and run 18's views (commit `e882551` scripts): GDS with no route marker and no pin over a limit, setup +44.5 ps, hold +12.7 ps at FF; SIGNOFF PASS |
| Own checks (`make own-checks`) | written and each seen to fail on planted faults (`own_checks`); on the eighth build and the present partitions: reset simulation, scan shift through all 60 chains, flat timing in both modes at SS, TT and FF on sign-off's final views, port clocks, channels and the drop along each rail pass; the outlines of all three levels and control's utilization fail against the plan (listed in `signoff/pending`); on the top with both ECOs (`make own-eco-checks`), scan shift through the ECO layouts' 16 chains and flat timing in both modes at SS, TT and FF pass (setup +15.1 ps at SS, hold +1.6 ps at FF) |
| Whole sign-off | SIGNOFF PASS at every level (slice tenth pass, control run 18, top eighth build), for ECO A and ECO B, and for the top with both; `make signoff` has not yet run in one pass |
| ECO A and ECO B | both signed off (SIGNOFF PASS): ECO B adds 6 cells to control's run 18, ECO A 366 cells and 164 threshold swaps to the slice's tenth pass; neither moves a cell of the start (`eco`). The top's eighth build with both ECO layouts in it: SIGNOFF PASS, setup +44.0 ps, hold +12.7 ps; flat timing and scan shift of the ECO layouts pass (`eco`, `own_checks`) |

## Using the repository

You need the installed `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
Nothing of the kit is copied into the repository.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the lock, the model's self-test, design, bench, mutants and coverage at every level, the lane slice through global placement with the floorplan check, `signoff run --early` on every level, and both ECO copies and the combined one with its design and bench checks at the top (about 20 minutes on an idle 15-core machine, 39 minutes at commit `e451d4c` beside flow runs) |
| `make bench` | The twelve top-level bench runs on the RTL |
| `make unit` | The unit benches of the slice, control and top |
| `make place LEVEL=lane_slice` | Synthesis, scan, floorplan, power grid and placement of one level; databases in `build/LEVEL/` |
| `make route LEVEL=lane_slice` | The same level on through the clock tree, routing, repair on the routed wires, the threshold-swap ECO and fill to `6_final.odb` and `6_final.gds` |
| `make top-gds` | The top from the partitions' routed views to its GDS |
| `make eco-top-signoff` | The top's final layout with the ECO A and ECO B layouts in it: the copy with both ECOs, the ECO layouts' views, the merged GDS and `signoff run signoff/vdsp_eco_ab.toml` |
| `make own-checks` | The project's own checks: four-state reset simulation (Icarus), scan shift through every chain, flat timing in OpenSTA, and the targets that `signoff` does not measure |
| `make own-eco-checks` | Scan shift through every chain of the ECO layouts, and flat timing of the top with both ECOs on its sign-off runs' views |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` at each, both ECOs and the top that carries them, then the own checks (hours; outside CI) |
| `python3 -m model.gen_cases` | Rewrites the test programs in `tests/cases/` |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage reruns when the content of its inputs changes.
