# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route and its ECO stage, run rob_top-19 (signed off)](runs/rob_top_routed.png)

The specification is in `doc/`: the design specification
(`doc/specification.rst`), the interface with every port, register and
ordering rule (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the partitions' units (`doc/scheduler.rst`,
`doc/slice.rst`, `doc/top.rst`), the implementation
(`doc/implementation.rst`, `doc/top_floorplan.rst`), the verification plan
(`doc/verification.rst`) and the Murphi models (`doc/models.rst`).

## Status

Every level is signed off at A0: `rob_slice` (run slice-19),
`rob_scheduler` (run scheduler-15) and `rob_top` (run rob_top-19) give
SIGNOFF PASS. They were not signed off from one `make signoff` on a clean
checkout: the partitions in run signoff-2 (`make signoff` from 22:34 on
commit 0717c41, stopped at 03:13), the top's ECO stage and sign-off by
hand on commit e435fe5, on the routed database of run rob_top-17. No B0
level is signed off. Each figure names its run, and each run the commit
it ran on (table below, and its record in `runs/`); this text was last
brought up to date at the commit that records run scheduler-b0-3.

| Level | Verdict | Run | Commit |
|---|---|---|---|
| `rob_slice` | SIGNOFF PASS | slice-19 (49 minutes from its ECO stage, 6 threads) | 0717c41 |
| `rob_scheduler` | SIGNOFF PASS | scheduler-15 (181 minutes from synthesis, 8 threads) | 0717c41 |
| `rob_top` | SIGNOFF PASS | rob_top-19 (ECO stage 67 minutes, sign-off 48 minutes, 8 threads) | e435fe5 |
| `rob_slice_b0` | SIGNOFF OPEN (electrical: 9 slew pins, up to 111.5 ps); slice-b0-16 at a tighter last round: FAIL (11 pins, setup -0.4 ps) | slice-b0-15 | c4b4743 |
| `rob_scheduler_b0` | not finished | scheduler-b0-3 | d4d9f8c |
| `rob_top_b0` | not run | | |

- `rob_slice` (run slice-19): setup +35.8 ps at SS, hold +19.5 / +8.0 /
  +2.1 ps at SS / TT / FF, port skew 28.8 ps against 58.8 ps, clock slew
  33.2 ps at TT, IR drop 0.986% (VDD) and 0.995% (VSS), DRC and LVS
  clean, 20,538 placed cells, 57.2 mW.
- `rob_scheduler` (run scheduler-15): setup +7.1 ps, hold +8.9 / +6.1 /
  +3.2 ps, port skew 36.2 ps, clock slew 19.9 ps at TT, IR drop 0.833%
  and 0.874%, DRC and LVS clean, 48,865 placed cells, 23.2 mW.
- `rob_top` (run rob_top-19, on the views of slice-19 and scheduler-15):
  setup +16.8 ps at SS, hold +12.6 / +12.2 / +5.7 ps, port skew 54.6 ps
  against 58.8 ps, clock pins 44.7 ps at TT against 60 ps, IR drop 0.68%
  and 1.15% against 1.5%, DRC (258 rules), LVS and routing clean, 30,559
  placed cells, 268.2 mW with the partitions. Its ECO lays every wire
  anew in the guides of an incremental global route (review row P20) and
  keeps the setup uncertainty at the partition pins (row P21); run
  rob_top-18, before those fixes, failed on the reset path (-19.2 ps),
  port skew (60.4 ps) and three clock pins (63.2 ps).
- Flat timing and own measurements (run measure-5, on the three signed-off
  layouts): flat setup +8.1 ps and hold +12.7 / +8.0 / +2.0 ps in func
  mode, hold met in shift; SLVT, hold buffers, utilization, channels and
  summed IR (1.667% VDD, 2.145% VSS) pass. Misses: flat shift/SS setup
  -18.4 ps on two paths from the `core_rst_n` port into the scheduler's
  synchronous-reset registers (the top's sign-off, through the scheduler's
  view, passes it; see the open list), and the clock
  window: skew 176.3 ps against 100 ps (top sinks 411.9 to 585.5 ps,
  slices' own sinks 81 ps apart).
- B0: `rob_slice` (run slice-b0-15) SIGNOFF OPEN on slew only, 9 pins at
  up to 111.5 ps against 100 ps; setup +40.8 ps, hold +3.2 ps, 496 of
  20,538 A0 instances touched (2.42%). A last round at 85 ps instead of
  90 ps (run slice-b0-16) left 11 pins and setup -0.4 ps. The worst pins
  of both are single-load drivers of SRAM inputs left at their A0 size.
  The best stays run slice-b0-12's 7 pins at 105.7 ps. `rob_scheduler` (run scheduler-b0-3, routing in the
  guides): its first route read setup -55.2 ps on the ECO's extraction,
  the touch-up round repaired to +4.7 ps on estimates and its route read
  -32.2 ps with 109 slew misses; the last round was still routing at
  landing, no sign-off. `rob_top`'s B0 has not run.
- Queue counts: the design is built and signed off at 8 queues per slice.
  The bench passes all twelve runs at 8, 12 and 16 queues per slice (run
  bench-q16-1) after two fixes: the scheduler's queue-number range check,
  which at 16 queues per slice accepted no queue (every run failed, no
  grant), and the `credit_starve` run, which asked a slice for more cells
  than it has slots. Still missed: `workload` at 16 queues per slice with
  seeds 2 and 3 (3.994 and 3.993 beats per cycle against 3.995; these
  seeds are not in the bench's list). No layout was built at 12 or 16.

No `make signoff` has run to its end, so its total duration is not known:
partitions about 3 hours side by side, the top about 2 hours and its
sign-off 45 minutes, then B0.

What fails stands in `signoff/pending`, a row each with its figure, cause
and the attempts made.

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
figures are in `runs/signoff.csv`, each level's rows from its last whole
sign-off: `rob_slice` slice-19, `rob_scheduler` scheduler-15 and
`rob_top` rob_top-19 (signed off), `rob_slice_b0` slice-b0-16 (FAIL; run slice-b0-15, with the committed defaults, was OPEN).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +35.8 ps; scheduler +7.1 ps; top +16.8 ps; flat +8.1 ps (func), -18.4 ps in shift mode on two reset paths (miss) | slice-19, scheduler-15, rob_top-19; measure-5 |
| Hold at SS, TT and FF, 5 ps uncertainty | slack 0 or more | slice +19.5 / +8.0 / +2.1 ps; scheduler +8.9 / +6.1 / +3.2 ps; top +12.6 / +12.2 / +5.7 ps; flat +12.7 / +8.0 / +2.0 ps (func), +21.4 / +10.7 / +3.5 ps (shift) | slice-19, scheduler-15, rob_top-19; measure-5 |
| Insertion delay, block clock pin to every sink | 600 ps at most | flat 411.9 / 537.1 / 588.2 ps (min / mean / max) | measure-5 |
| Skew | 100 ps at most (plan: 90) | flat 176.3 ps (miss); port registers against sign-off's 58.8 ps: slice 28.8 ps, scheduler 36.2 ps, top 54.6 ps | measure-5; slice-19, scheduler-15, rob_top-19 |
| Partition pins, top's tree | about 250 ps, within 15 ps | 272.2 to 287.2 ps, spread 15.0 ps | measure-5 |
| Max transition, signal and clock | 150 ps and 80 ps | every level's sign-off slew checks pass; clock pins at TT: slice 33.2 ps, scheduler 19.9 ps, top 44.7 ps; flat slew passes in every copy | slice-19, scheduler-15, rob_top-19; measure-5 |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.986% / 0.995%; scheduler 0.833% / 0.874%; top 0.68% / 1.15%; summed top and slice 1.667% (VDD), 2.145% (VSS) | slice-19, scheduler-15, rob_top-19; measure-5 |
| Egress throughput | 870 Gb/s | 4.00 beats per cycle, 870.7 Gb/s | bench run `test=workload` |
| Grant rate, bursts and one port | one per cycle | 1.00 in all three patterns | bench run `test=burst` |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `test=workload` |
| SLVT share | 35% of cells | slice 23.91%, scheduler 20.95%, top 19.10% | measure-5 |
| Hold buffers | under 10% of cell area | slice 9.04%, scheduler 2.60% (the top's not judged outside a partition) | measure-5 |
| Utilization | 54% slice, 52% scheduler | slice 53.62%, scheduler 51.86% | measure-5 |
| Channels between partitions | 12 um at most | 6.048 to 6.102 um | measure-5 |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | clean on every level | slice-19, scheduler-15, rob_top-19 |
| Coverage | 90% of lines and branches | 100% and 100% on every level | CI bench run |
| Scan shift through every chain | every chain delivers | slice 8 x 428, scheduler 502 and 503, top chains 0 to 7 2,214 and 2,215 flops through the partitions, 8 to 12 386 to 409 of its own: all pass on the final databases, the top's on the rob_top-19 layout | `make scan-sim` (slice-19 and scheduler-15, scan-4; rob_top-19, scan-5) |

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
  the final databases of runs slice-16, scheduler-12 and rob_top-12 (run
  scan-2), and of the top's run rob_top-13 (run scan-3: 13 chains, 9,080
  shift cycles, 416 s).
- RTL frozen, outlines fixed at about 2.7 to 1. One change after the
  freeze, with its reason from sign-off (review rows S1 and S2): the top's
  scan chains. Chains 0 to 7 run through the partitions as the RTL wires
  them, the top's own flops are on chains 8 to 12, and no chain changes
  clock, so no lockup latch is needed.
- `rob_slice` signed off (run slice-16, and again rebuilt from RTL on
  the present machine, run slice-17) and `rob_scheduler` signed off (run
  scheduler-12; rebuilt, run scheduler-13), with every clock net under
  80 ps.
- The top's grid: DRC passes all 258 rules with the via stacks' cut
  pitch and the top's own IR drop is 0.68% on VDD and 1.15% on VSS
  against 1.5% (runs rob_top-12 and rob_top-13); the top routes in 8
  passes and about an hour on the narrow via pads.
- The top's clock tree (run rob_top-13): port registers within sign-off's
  window at every corner (53.4 ps against 58.8 ps), clock pins at 43.0 ps
  at TT, flat hold met in both modes, latest sink at 594.8 ps; the
  layout holds the final slice abstract (review rows P11 to P13).
- The ECO stage: extraction, a clock split by groups of loads over 75 ps
  (at the top, buffers halfway to their loads), setup, hold and slew
  repair at SS, TT and FF, placement of new and resized cells only, a new
  route, and a hold round on the final route with incremental routing.
  An incremental mode keeps the routed wires and routes only the nets on
  changed cells (the scheduler's A0 ECO); the guides mode lays every wire
  anew in the incremental global route's guides (the top's A0 ECO, the
  B0 of the scheduler and the top, and the B0 last rounds); the slice's
  A0 ECO and its first B0 routes lay every wire from a new global route
  (review rows P10 and P20).
- The top's new scan chains pass equivalence and the RTL comparison at
  sign-off, and the stale 'macros' rows are gone (run rob_top-9).
- B0 sign-off configurations and limits files, the limits check and the
  touched-cell count, each failing on its bad inputs in CI; the B0 ECO
  stage, which keeps the registers, clock cells and macros, moves no A0
  cell and touched 2.02% of the slice's A0 instances (run slice-b0-5:
  setup, hold and frozen placement met).
- `make signoff`, which builds and signs off every level side by side,
  then B0, then runs the own checks.
- Every level signed off at A0 (runs slice-19, scheduler-15, rob_top-19),
  with flat hold met at SS, TT and FF in both modes and flat func setup
  met (run measure-5).
- The ECO's routing: an incremental detailed route on a routed database
  stood still on markers between untouched clock nets and the rails;
  laid anew in the incremental global route's guides, the top's ECO
  routes in about 25 minutes (review row P20).

Open (`signoff/pending` and the run records give figures and causes):

- One `make signoff` from a clean checkout giving these verdicts: not run.
  The ECO scripts changed after the partitions' ECO stages ran (the
  changes are set for the top and B0 only), so a rebuild runs them again.
- Flat shift-mode setup (run measure-5): -18.4 ps on two paths from the
  `core_rst_n` port through the reset synchronizer's scan bypass into the
  scheduler's synchronous-reset registers; the top's sign-off passes the
  same path to the scheduler's pin. Reading of the figures (run
  measure-5): the scheduler's view gives `core_rst_n` a setup arc that
  counts from its clock pin and so credits about 230 ps of the
  scheduler's clock latency, which the top's `-ignore_clock_latency`
  budget on the reset ports leaves out in flat timing.
- Clock window (review rows P4, P13; run measure-5): skew 176.3 ps
  against 100 ps. The top's own sinks span 411.9 to 585.5 ps: the core
  reset synchronizer's two flops at 411.9 ps (left off the tree step's
  lift) and 13 crossbar flops at 585 ps below the ECO's clock split on
  their leaf, the rest 457 to 555 ps; the slices' own sinks span 81 ps
  and the scheduler's 66 ps. Three tree steps (runs rob_top-12,
  rob_top-13, rob_top-16) missed it; the partitions' own trees and a
  tree-aware clock split in the top's ECO are the next leads.
- B0: `rob_slice` open on slew (best 7 pins at 105.7 ps, run
  slice-b0-12; 9 at 111.5 ps in run slice-b0-15); `rob_scheduler` (run
  scheduler-b0-3) not finished; `rob_top` not run; flat timing at B0
  margins not run.
- `rob_scheduler`: 181 minutes from synthesis to sign-off at 8 threads
  (review row P1).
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
| `make handoff` | for A0 and B0 (`HANDOFF_REVISIONS`), GDS, netlist, sign-off SPEF at SS, TT and FF and a stand-alone SDC of each mode of every level, LEF and Liberty of the partitions, into `build/handoff/a0` and `b0`; any missing file stops it (tried on the A0 partitions of runs slice-17 and scheduler-13) |
| `make scan-sim LEVEL=...`, `make xcheck` | scan shift simulation of a level's routed database; four-state check on RTL |
| `make measure` | own measurements on the final databases (flat timing in both modes at SS, TT and FF with slew per slice copy, clock window, cell shares, channels, summed IR drop); `MEASURE_VARIANT=b0 MEASURE_MARGINS=b0` for B0 |
