# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route and its ECO stage, run rob_top-13](runs/rob_top_routed.png)

The specification is in `doc/`: the design specification
(`doc/specification.rst`), the interface with every port, register and
ordering rule (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the partitions' units (`doc/scheduler.rst`,
`doc/slice.rst`, `doc/top.rst`), the implementation
(`doc/implementation.rst`, `doc/top_floorplan.rst`), the verification plan
(`doc/verification.rst`) and the Murphi models (`doc/models.rst`).

## Status

Not signed off as a whole. `rob_slice` and `rob_scheduler` are signed off
(A0); `rob_top` is not, and no level's B0 is. Each figure names its run;
`runs/` holds the records.

The build folder of the earlier runs was lost with its machine. On the
present machine both partitions were built again from RTL, from an empty
build folder, with the flow of commit d79e11a and the slice's hold round
of commit 0e2d7f0 (runs slice-17 and scheduler-13); the top has not been
rebuilt on them yet, so its figures below are still those of run
rob_top-13 (on the layouts of runs slice-16 and scheduler-12, with the
flow of commits 604cc41, 3db49b8 and dafc7e7), and flat timing is run
measure-3's on the same three layouts.

- `rob_slice`: **SIGNOFF PASS** (run slice-17, whole `signoff run`,
  7 minutes): setup +25.2 ps at SS, hold +19.1 / +10.6 / +5.4 ps at SS /
  TT / FF, skew 63.4 ps, clock slew 38.7 ps at TT, IR drop 0.996%, DRC
  and LVS clean, 20,536 placed cells, 0 of 4,073 clock-net load pins over
  the specification's 80 ps (worst 74.7 ps). The ECO stage took 44
  minutes at 6 threads; its hold round now lays every wire anew, since
  the incremental route stood at 103 spacing markers between untouched
  clock nets and the rails (run slice-17, first try).
- `rob_scheduler`: **SIGNOFF PASS** (run scheduler-13, whole `signoff
  run`, 6 minutes): setup +7.5 ps at SS, hold +8.2 / +5.4 / +3.2 ps, skew
  54.0 ps, clock slew 19.9 ps at TT, IR drop 0.874%, DRC and LVS clean,
  48,851 placed cells, worst clock-net load 67.7 ps. The whole partition
  took 2 hours 29 minutes at 8 threads from RTL (detailed route 45
  minutes in 8 passes, ECO stage about 63 minutes; on the earlier machine
  the same route took 2 hours 29 minutes and the ECO 3 hours 43 minutes,
  runs scheduler-11 and scheduler-12).
- `rob_top` (run rob_top-13, on runs slice-16 and scheduler-12): whole
  `signoff run`, SIGNOFF FAIL on two causes, each with its pending row.
  Slack passes at every corner and mode (setup +19.5 ps at SS, hold
  +6.3 ps at FF), clocks pass (port skew 53.4 ps against 58.8 ps, clock
  slew 43.0 ps at TT), macros, DRC (258 rules), IR 0.68% (VDD) and 1.15%
  (VSS) and power (268.2 mW) pass. Misses: one net left open by the ECO
  stage's setup repair, which removed buffers (review row P14), and two
  band registers fed over 245 um and 156 um of unbuffered wire from a
  constant slice output with no timing arc, 460 and 222 ps against
  150 ps (review row P15). The ECO stage of commit d79e11a removes no
  buffer, checks for nets without wires and repeats partition outputs
  without an arc; run rob_top-14 tried it on run rob_top-13's route: both
  long wires got their buffers and none was removed, but its detailed
  route stood at 190 markers after a DRT-1231 restart, most of them
  spacing between the clock nets' pads and the rails, and the machine
  stopped before it ended. Not signed off.
- Flat timing (run measure-3, final layouts of runs slice-16,
  scheduler-12 and rob_top-13): hold passes in both modes at SS, TT and FF
  (+6.9 / +5.5 / +3.4 ps), the latest sink arrives at 594.8 ps (limit
  600 ps); setup misses by 4.7 ps on the reset synchronizer's path into
  the scheduler, which the tree step's early-register buffers delay;
  skew 110.1 ps and partition pins 269.1 to 289.6 ps (spread 20.6 ps)
  miss the plan.
- B0: sign-off configurations and limits files for every level, the
  limits check and the touched-cell count (both in CI), and the B0 ECO
  stage (`make -C flow b0-LEVEL`), which lays every signal wire anew in
  its first two routes and then runs a last round on the second route's
  extraction with an incremental route (review rows P10 and P17). The
  slice's B0 on run slice-16 (run slice-b0-9) touched 441 of 20,535 A0
  instances (2.15%), kept every frozen item and met slack at B0 margins
  (setup +9.1 ps, hold +2.2 ps at FF, DRC and LVS clean); its whole
  sign-off failed only on 3 signal pins at 102.2 to 114.6 ps against
  B0's 100 ps at SS. Run slice-b0-10 (a 60 um wire limit) left 62 pins
  over; run slice-b0-11 (the last round) was stopped with the machine.
  On the rebuilt A0 (run slice-b0-12, on run slice-17) the last round
  routed clean and the whole sign-off is open only on electrical: 7
  signal pins at up to 105.7 ps against 100 ps at SS (pending rows);
  setup +21.2 ps, hold +1.4 ps at FF, 512 of 20,536 A0 instances touched
  (2.49%). Not signed off. The scheduler's and the top's B0 have not
  run.

What failed stands in `signoff/pending`, a row each with its figure, cause
and run. `make signoff` (every level built, signed off and measured, A0
then B0) has not been run whole from an empty build folder; its partition
step, run by hand as its two make targets side by side (runs slice-17 and
scheduler-13), took 2 hours 29 minutes on this machine, bounded by the
scheduler. The top's steps and B0 were not timed here.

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
figures are in `runs/signoff.csv`; its `rob_top` and `rob_slice_b0` rows
were written by runs rob_top-13 and slice-b0-9, which are not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +25.2 ps; scheduler +7.5 ps; top +19.5 ps; flat -4.7 ps (2 endpoints, reset synchronizer to the scheduler) | slice-17, scheduler-13, rob_top-13; `make measure-timing` (measure-3, on slice-16 and scheduler-12) |
| Hold at SS, TT and FF, 5 ps uncertainty | slack 0 or more | slice +19.1 / +10.6 / +5.4 ps; scheduler +8.2 / +5.4 / +3.2 ps; top +15.9 / +11.6 / +6.3 ps; flat +6.9 / +5.5 / +3.4 ps (shift +3.5 ps at FF) | same |
| Insertion delay, block clock pin to every sink | 600 ps at most | flat 484.7 / 534.8 / 594.8 ps (min / mean / max) | measure-3 |
| Skew | 100 ps at most (plan: 90) | flat 110.1 ps; slice 63.4 ps, scheduler 54.0 ps, top 100.8 ps alone; top port registers 53.4 ps against sign-off's 58.8 ps | measure-3; slice-17, scheduler-13, rob_top-13 |
| Partition pins, top's tree | about 250 ps, within 15 ps | 269.1 to 289.6 ps, spread 20.6 ps | measure-3 |
| Max transition, signal and clock | 150 ps and 80 ps | slice met, clock pins 38.7 ps (TT), every clock-net load at most 74.7 ps; scheduler met, clock pins 19.9 ps (TT), clock-net loads at most 67.7 ps; top: 2 signal pins over 150 ps (460 and 222 ps, unbuffered constant partition outputs), clock pins 43.0 ps (TT), 7 of 2,346 clock-net loads over 80 ps (the partition trunk's, 99 to 119 ps) | slice-17, scheduler-13, rob_top-13 (`clock_net_slew.tcl`) |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.996% (6.97 mV); scheduler 0.874%; top 0.68% (VDD), 1.15% (VSS) at its own grid; summed top and slice 1.664% (VDD), 2.148% (VSS) | slice-17, scheduler-13, rob_top-13; `make measure-ir` (measure-3, on slice-16) |
| Egress throughput | 870 Gb/s | 4.00 beats per cycle, 870.7 Gb/s | bench run `test=workload` |
| Grant rate, bursts and one port | one per cycle | 1.00 in all three patterns | bench run `test=burst` |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `test=workload` |
| SLVT share | 35% of cells | slice 23.89%, scheduler 20.95%, top 19.05% | `cell_shares.tcl` on slice-17, scheduler-13 and rob_top-13 |
| Hold buffers | under 10% of cell area | slice 9.04%, scheduler 2.58% (top 3.45%, not judged outside a partition) | `cell_shares.tcl` on slice-17, scheduler-13 and rob_top-13 |
| Utilization | 54% slice, 52% scheduler | slice 53.62%, scheduler 51.85% | `cell_shares.tcl` on slice-17 and scheduler-13 |
| Channels between partitions | 12 um at most | 6.048 to 6.102 um | `make measure-channels` |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | slice and scheduler clean; top DRC clean on all 258 rules, routing and LVS 1 open net (review row P14) | slice-17, scheduler-13, rob_top-13 |
| Coverage | 90% of lines and branches | 100% and 100% on every level | CI bench run |
| Scan shift through every chain | every chain delivers | slice 8 x 428, scheduler 502 and 503, top chains 0 to 7 2,214 and 2,215 flops through the partitions, 8 to 12 386 to 409 of its own: all pass on the final databases | `make scan-sim` (scan-2; the top again on rob_top-13, scan-3) |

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
  changed cells; the scheduler and the top use it. B0 lays every wire
  anew in both routes (review row P10).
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

- `rob_top` (run rob_top-13): one net left open by the ECO stage's
  setup repair (review row P14: routing, LVS, parasitics), and two band
  registers fed over long unbuffered wire from a constant slice output
  (review row P15: slew 460 and 222 ps). Both need an ECO or flow change
  and a new run; not yet tried. The partition trunk's first repeaters
  stand 100 um from the root, and 7 clock-net loads read 99 to 119 ps
  against the specification's 80 ps (review row P11).
- `rob_scheduler`: detailed route still takes 15 to 46 minutes a pass,
  also in the ECO's incremental routes (review row P1); the G1 pick loop
  (review row P2) now meets setup (+7.7 ps) after the ECO stage.
- Flat timing and clock window (review rows P4, P13 and P15, run
  measure-3): setup -4.7 ps on the reset synchronizer's path into the
  scheduler (the tree step's early-register buffers delay the
  synchronizer by about 55 ps), skew 110.1 ps, partition pins spread
  20.6 ps. The crossbar's flat hold miss of run measure-2 is gone: its
  input delays count from the flat mean, and the top's registers were
  27 ps after the partitions' flops.
- B0: `rob_slice` (run slice-b0-9): 3 signal pins at 102.2 to 114.6 ps
  against 100 ps at SS after its second full route (review row P10);
  flat timing at B0 margins not run. `rob_scheduler` and `rob_top` not
  run.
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
| `make handoff` | for A0 and B0 (`HANDOFF_REVISIONS`), GDS, netlist, sign-off SPEF at SS, TT and FF and a stand-alone SDC of each mode of every level, LEF and Liberty of the partitions, into `build/handoff/a0` and `b0`; any missing file stops it (tried on the A0 partitions of runs slice-17 and scheduler-13) |
| `make scan-sim LEVEL=...`, `make xcheck` | scan shift simulation of a level's routed database; four-state check on RTL |
| `make measure` | own measurements on the final databases (flat timing in both modes at SS, TT and FF with slew per slice copy, clock window, cell shares, channels, summed IR drop); `MEASURE_VARIANT=b0 MEASURE_MARGINS=b0` for B0 |
