# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route, run rob_top-9](runs/rob_top_routed.png)

The specification is in `doc/`: the design specification
(`doc/specification.rst`), the interface with every port, register and
ordering rule (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the partitions' units (`doc/scheduler.rst`,
`doc/slice.rst`, `doc/top.rst`), the implementation
(`doc/implementation.rst`, `doc/top_floorplan.rst`), the verification plan
(`doc/verification.rst`) and the Murphi models (`doc/models.rst`).

## Status

Not signed off as a whole. `rob_slice` is signed off; `rob_scheduler` and
`rob_top` are not. Each figure names its run; `runs/` holds the records.
Run rob_top-9 used the flow of commit 8f96dac, run scheduler-11 that of
commit 4c8dd39 up to detailed route, and run slice-b0-5 that of commit
56067b9.

- `rob_slice`: **SIGNOFF PASS** (run slice-15, whole `signoff run` with
  `--record`, flow scripts of commit c6686f3): setup +35.3 ps at SS, hold
  +2.6 ps at FF (the worst corner), skew 52.7 ps, clock slew 37.0 ps at
  TT, IR drop 1.00%, DRC and LVS clean. The ECO stage repairs hold at SS,
  TT and FF and ends with a hold round on the final route that routes only
  the nets of its new cells (runs slice-14 and slice-15). The route
  stage's database under it was made by the flow of commit 711ccc6 (run
  slice-11); the slice has not been rebuilt from RTL with the present flow.
- `rob_scheduler`: routed clean for the first time (run scheduler-11):
  its placement now aims at a target density of 0.50, since global
  placement's timing-driven mode had raised the old 0.60 to 0.695 and
  packed the logic to about 70% locally. At 0.50 (raised to 0.60) the
  hottest 2.7 um bins hold no more signal pins per um2 than the routed
  slice's, and detailed route ended with no violation after eight passes
  in 2 hours 29 minutes at 8 threads (15,342, 2,570, 2,039 and 43
  violations after the first four), against 18,526 after the first pass
  of run scheduler-9. Three passes took over 20 minutes. Setup before the
  ECO stage reads -15.1 ps and hold -1.7 ps on the final report's
  extraction; the ECO stage was running when these figures were taken.
  A sign-off of the route stage's layout (`--only layout,timing`) passed
  routing (0 shorts, 0 opens), IR (0.87%), clocks, power and the
  constraints, and failed setup (-15.1 ps, 13 endpoints), hold (-1.7 ps at
  FF) and slew (4 pins in the pending map, worst 174.5 ps; the tree's
  leaf-buffer inputs up to 158.8 ps at FF); DRC, LVS and equivalence were
  not run.
- `rob_top`: rebuilt from its placement with the tree step splitting slow
  clock leaves only (run rob_top-9): top registers at 457.7 / 509.2 /
  562.5 ps at SS, against 705.3 ps at most in run rob_top-8. Detailed route
  on the dense grid ended clean after 17 passes (3 hours 5 minutes), its
  last violations shorts at the grid's M3 via pads; the committed grid
  narrows those pads, not yet routed. A sign-off of the route stage's layout without the ECO stage
  (`--only logic,timing,layout`, run rob_top-9) passed equivalence and RTL
  with the new scan chains (review row S1), routing, grid, placement,
  structure, crossings, constraints and macros, and failed setup by 5.0 ps
  on one endpoint, signal slew (25 pins, worst 500.8 ps on one band net)
  and clock-pin slew (95.6 ps at TT); hold met (+7.7 ps). Power, IR, DRC
  and LVS could not run without a scheduler GDS.
- B0: sign-off configurations and limits files for every level, the limits
  check and the touched-cell count (both in CI), and the B0 ECO stage
  (`make -C flow b0-LEVEL`). The B0 of `rob_slice` (run slice-b0-5)
  keeps every A0 cell in place (a resized cell stays where its wider size
  fits, and gets its old master back otherwise), routes only the nets of
  changed cells, and ends with a touch-up round on the final route that
  repairs slew, setup and hold on the extracted wires. It touched 415 of
  20,499 A0 instances (2.02%), moved none, met setup (+39.1 ps at SS) and
  hold (+2.9 ps at FF), and passed routing, DRC, LVS, equivalence, RTL,
  IR and the bench; its sign-off fails only slew: the 6 inputs of the
  register tree's leaf buffers (106.7 to 113.2 ps) and 2 macro clock
  buffer inputs, clock nets that the frozen tree keeps from A0, and 4
  signal pins at 101.5 to 105.9 ps. B0 is not signed off on any level.

What failed stands in `signoff/pending`, a row each with its figure, cause
and run. `make signoff` (every level built, signed off and measured, A0
then B0) has not been run from an empty build folder yet, so its duration
is not known.

### RTL freeze

The RTL is frozen at commit 0d752ff. From here an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The
outline of each level follows from the utilization targets and a die of
about 2.7 to 1 (partition implementation, section 2, and top floorplan,
section 2). The following table gives the outlines.

| Level | Die (um) | Core (um) |
|---|---|---|
| `rob_slice` | 101.466 x 123.66 | 99.306 x 121.50, at (1.08, 1.08) |
| `rob_scheduler` | 110.16 x 123.66 | 108.00 x 121.50, at (1.08, 1.08) |
| `rob_top` | 555.984 x 207.36, 2.68 to 1 | 553.824 x 205.20, at (1.08, 1.08) |

## Targets and measured results

The following table gives each target against its measured figure. Sign-off
figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +35.3 ps; scheduler -15.1 ps (13 endpoints, before its ECO); top -5.0 ps (1 endpoint, before its ECO); flat -20.8 ps (42 endpoints, first pass) | slice-15; scheduler-11, rob_top-9; `make measure-timing` (measure-1) |
| Hold at SS, TT and FF, 5 ps uncertainty | slack 0 or more | slice +8.3 / +5.5 / +2.6 ps; scheduler -1.7 ps at FF before its ECO; top +7.7 ps (worst corner); flat -10.6 ps at SS, -8.0 ps at FF | same |
| Insertion delay, block clock pin to every sink | 600 ps at most | flat 464.0 / 505.6 / 559.9 ps (min / mean / max) | `make measure-timing` |
| Skew | 100 ps at most (plan: 90) | flat 95.9 ps; slice 52.7 ps, scheduler 50.6 ps alone | measure-1; slice-15, scheduler-6 |
| Partition pins, top's tree | about 250 ps, within 15 ps | 243.6 to 256.4 ps, spread 12.8 ps | `make measure-timing` |
| Max transition, signal and clock | 150 ps and 80 ps | slice met, clock pins 37.0 ps (TT); scheduler before its ECO: 4 pins over, worst 174.5 ps, tree leaf-buffer inputs up to 158.8 ps at FF, clock pins 20.8 ps (TT); top: 25 pins over, worst 500.8 ps, clock pins 95.6 ps at TT (limit 60), before its ECO | slice-15, scheduler-11, rob_top-9 |
| Static IR drop | 3% per rail, 1.5% each level | slice 1.00% (6.98 mV); scheduler 0.87% (VSS, 6.12 mV) before its ECO; top 2.05% (VDD) at the slice pins | slice-15, scheduler-11, rob_top-6 |
| Egress throughput | 870 Gb/s | 4.00 beats per cycle, 870.7 Gb/s | bench run `test=workload` |
| Grant rate, bursts and one port | one per cycle | 1.00 in all three patterns | bench run `test=burst` |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `test=workload` |
| SLVT share | 35% of cells | slice 24.6%, scheduler 21.0% (scheduler-11, route stage), top 25.0% | `make measure-cells`; `cell_shares.tcl` on scheduler-11 |
| Hold buffers | under 10% of cell area | slice 8.25%, scheduler 2.32% (scheduler-11, route stage) | `make measure-cells`; `cell_shares.tcl` on scheduler-11 |
| Utilization | 54% slice, 52% scheduler | slice 52.6%, scheduler 51.65% (scheduler-11, route stage) | `make measure-cells`; `cell_shares.tcl` on scheduler-11 |
| Channels between partitions | 12 um at most | 6.048 to 6.102 um | `make measure-channels` |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | slice clean; top routing clean (rob_top-9), LVS clean and DRC 36,392 V6 spacing markers in the grid's via stacks (rob_top-6); scheduler routing clean at sign-off, 0 shorts and 0 opens (scheduler-11, before its ECO; DRC and LVS not run) | slice-15, rob_top-9, rob_top-6, scheduler-11, scheduler-6 |
| Coverage | 90% of lines and branches | 100% and 100% on every level | CI bench run |
| Scan shift through every chain | every chain delivers | slice 8 x 428, scheduler 502 and 503, top 2,418 to 2,805 flops, all pass on the routed databases of the first pass; the top's new chains (0 to 7 through the partitions, 8 to 12 its own) only on a trial placement | `make scan-sim` (first pass) |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, with every
  finding and its cover; the reference model and a twelve-run
  self-checking testbench, written from the specification, that pass on
  the RTL (about 11 s in Verilator).
- Coverage and mutants in CI on every level: coverage 100% of lines and
  branches with one exclusion; mutants scheduler 30 of 30 and 20 of 20,
  slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20.
- The four-state check in Icarus on RTL (in CI) and on synthesized
  netlists; the scan shift simulation of every chain of every level on
  the routed databases of the first pass.
- RTL frozen, outlines fixed at about 2.7 to 1. One change after the
  freeze, with its reason from sign-off (review rows S1 and S2): the top's
  scan chains. Chains 0 to 7 run through the partitions as the RTL wires
  them, the top's own flops are on chains 8 to 12, and no chain changes
  clock, so no lockup latch is needed.
- `rob_slice` signed off (run slice-15).
- The ECO stage: extraction, clock-slew split, setup, hold and slew repair
  at SS, TT and FF, placement of new and resized cells only, a new route,
  and a hold round on the final route with incremental routing. An
  incremental mode keeps the routed wires and routes only the nets on
  changed cells; the scheduler, the top and B0 use it (run slice-b0-2:
  1,731 nets routed again, clean in five passes).
- The top's new scan chains pass equivalence and the RTL comparison at
  sign-off, and the stale 'macros' rows are gone (run rob_top-9).
- B0 sign-off configurations and limits files, the limits check and the
  touched-cell count, each failing on its bad inputs in CI; the B0 ECO
  stage, which keeps the registers, clock cells and macros, moves no A0
  cell and touched 2.02% of the slice's A0 instances (run slice-b0-5:
  setup, hold and frozen placement met).
- `make signoff`, which builds and signs off every level side by side,
  then B0, then runs the own checks.

Open (`signoff/pending` and the run records give figures and causes):

- `rob_scheduler`: routed clean (run scheduler-11), but its detailed
  route still takes three passes of over 20 minutes (review row P1); the
  ECO stage, final views and a whole sign-off on this layout, and the G1
  pick loop's setup (review row P2; -15.1 ps before the ECO). Its
  pending rows keep the figures of run scheduler-6.
- `rob_top`: the ECO stage on run rob_top-9's layout (slew, one setup
  endpoint, clock-pin slew), then a whole sign-off on the scheduler's
  layout; its DRC (36,392 V6 markers) and IR drop (2.05%) keep the figures
  of run rob_top-6. The narrower grid stacks are not yet routed.
- Flat timing and clock window (review row P4): run measure-1 on the first
  pass, setup -20.8 ps and hold -10.6 ps flat, skew 95.9 ps.
- B0 of `rob_slice` (run slice-b0-5): slew on the tree's leaf-buffer and
  macro clock-buffer inputs (clock nets at 101.4 to 113.2 ps, kept from
  A0, where they already exceed the specification's 80 ps for clock
  nets, so the fix belongs to A0's tree step) and on 4 signal pins at
  101.5 to 105.9 ps. `rob_scheduler` and `rob_top` need their A0 first.
- `make signoff` from an empty build folder has not run, so its duration
  is not known.
- The hand-off views of B0 and the release.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. `make model` needs `rumur` from
Debian's packages.

## Use

The test command is `make test`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make test` | CI: lock; the B0 limits check and the touched-cell count on their bad inputs; design, bench, coverage and mutants of every level; the flow of `rob_slice` through global placement with its checks; the floorplan check; the early sign-off checks of every level; the four-state check on RTL |
| `make model` | the Murphi models (outside CI) |
| `make place-LEVEL` | ORFS through detailed placement of one level |
| `make final-LEVEL` | a partition from RTL to GDS (`rob_slice`, `rob_scheduler`), ending with the ECO stage and its hold round; stages rerun when their inputs' content changes |
| `make -C flow eco-LEVEL` | the ECO stage alone on a routed partition; its results replace `6_final.*`, the route stage's are kept as `6_final_pre_eco.*` |
| `make signoff` | every level built and signed off (partitions side by side, then the top), the own measurements, scan shift and four-state checks, then B0 of every level with its sign-off, touched-cell count and flat timing at B0 margins; verdicts in `build/signoff/verdicts.txt` |
| `make b0-LEVEL` | the B0 ECO on a level's routed A0 database and its B0 sign-off (`make -C flow b0-LEVEL` for the ECO alone; the top needs `make -C flow views-b0` first) |
| `make touched LEVEL=...` | cells touched by B0 against A0, from the two sign-off reports, at most 5% |
| `make top` | the partitions' views, one corner a session, then `rob_top` from RTL to GDS, ending with the ECO stage |
| `make signoff-LEVEL` | `signoff run` whole on one level, into `build/signoff/LEVEL.full` |
| `make handoff` | GDS, netlist, SPEF and SDC of every level, LEF and Liberty of the partitions, into `build/handoff` |
| `make scan-sim LEVEL=...`, `make xcheck` | scan shift simulation of a level's routed database; four-state check on RTL |
| `make measure` | own measurements on the final databases (flat timing in both modes at SS, TT and FF with slew per slice copy, clock window, cell shares, channels, summed IR drop); `MEASURE_VARIANT=b0 MEASURE_MARGINS=b0` for B0 |
