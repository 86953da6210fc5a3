# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route and its ECO stage, run rob_top-16](runs/rob_top_routed.png)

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

The latest figures come from run signoff-2: `make signoff` from 22:34 on
commit 0717c41, on the build folder of run signoff-1 (the ECO stage of
every level ran again, and the scheduler was built again from synthesis
because its RTL had changed during run signoff-1). The commits after
0717c41 change sign-off's records (`--record`), the step log's OPEN
verdict, records and docs; `runs/signoff-2.rst` says which step read
which. The run was stopped at 03:13 (see below). Before it,
three differences between what the ECO timed and what sign-off times
were found and corrected (review rows P18 and P19): the port delays'
reference register, the partition views' missing on-chip variation, and
the vias' resistance in the ECO's own extraction.

| Step | Verdict | Minutes |
|---|---|---|
| `partition-rob_slice` (ECO stage and sign-off, 6 threads) | SIGNOFF PASS (run slice-19) | 49 |
| `partition-rob_scheduler` (synthesis to sign-off, 8 threads) | SIGNOFF PASS (run scheduler-15) | 181 |
| `b0-rob_slice` | SIGNOFF OPEN (run slice-b0-14; the step log wrote PASS, now OPEN) | 115 |
| `top` (views, synthesis to ECO, 8 threads) | stopped in the ECO's route, not converging (run rob_top-17) | 97 |
| `b0-rob_scheduler` (7 threads) | stopped in its touch-up round's full route (run scheduler-b0-2) | 97 |

- `rob_slice` (run slice-19): **SIGNOFF PASS**. Setup +35.8 ps at SS,
  hold +19.5 / +8.0 / +2.1 ps at SS / TT / FF, port skew 28.8 ps against
  58.8 ps, clock slew 33.2 ps at TT, IR drop 0.986% (VDD) and 0.995%
  (VSS), DRC and LVS clean, 20,538 placed cells, 57.2 mW.
- `rob_scheduler` (run scheduler-15): **SIGNOFF PASS**. Setup +7.1 ps
  at SS, hold +8.9 / +6.1 / +3.2 ps, port skew 36.2 ps, clock slew
  19.9 ps at TT, IR drop 0.833% and 0.874%, DRC and LVS clean, 48,865
  placed cells, 23.2 mW.
- `rob_top` (run rob_top-17, on slice-19 and scheduler-15): the tree
  step's lift ended in six rounds with no early register left (the cap
  is eight); the route stage routed clean. The ECO stage's repairs left
  setup +61.3 ps and hold +8.3 ps on placement estimates with 33 cells
  changed, but its incremental route hit DRT-1231 (no access point on
  `u_crossbar/g_group[2].beat_data[170]/SI`), laid that net anew and
  started over, and then stood at 370 markers (metal spacing and shorts,
  mostly the register and ring clock nets' pad shapes against VDD and
  VSS) through 64 passes and two clean-up rounds. The same happened in
  run rob_top-14 after a DRT-1231 restart, while runs rob_top-13 and
  rob_top-16, with no restart, routed clean. The ECO was stopped at
  03:13 in its last clean-up round; no sign-off ran on this top.
  The last sign-off of the top is run rob_top-16's (signoff-1): SIGNOFF
  FAIL on hold -0.84 ps at FF on 3 inputs and port skew 62.1 ps, both
  fixed at their cause since (their pending rows say how), not yet
  shown by a sign-off.
- B0: `rob_slice` (run slice-b0-14) SIGNOFF OPEN on electrical only, 29
  signal pins at up to 117.3 ps against 100 ps; setup +41.2 ps, hold
  +0.1 ps at FF; 394 of 20,538 A0 instances touched (1.92%). Its last
  round's incremental route stood at 404 markers (most between untouched
  clock nets and VDD/VSS) for 64 passes and was stopped, so the second
  full route's result stands. The best stays run slice-b0-12's 7 pins at
  105.7 ps. `rob_scheduler` (run scheduler-b0-2): its first
  full route was clean in seven passes but read 1,201 signal pins over
  100 ps, setup -20.5 ps and hold -9.5 ps on the ECO's extraction (run
  scheduler-b0-1 read 1,193 and -20.1 ps); it was stopped in the touch-up
  round's full route (856 cells new or changed). A repair on placement
  estimates followed by a full route does not hold the scheduler's nets
  under 100 ps; the A0 ECO's incremental route, which keeps the untouched
  wires, is the next lead.
  `rob_top`'s B0 has not run.
- Flat timing, clock window, scan shift and four-state on gates: not run
  on these layouts (their step follows the top's sign-off). From run
  signoff-1: flat setup +10.6 ps, hold -3.1 ps at FF on two slice grant
  inputs (`band_gnt_slot[16]` to `u_slice2/grant_slot[2]`; first read as
  the ring status crossing, corrected), which the top's view-based
  sign-off reads at +10.4 ps (row P19); skew 148.9 ps.
- Queue counts: the design is built and signed off at 8 queues per slice.
  The bench passes all twelve runs at 8, 12 and 16 queues per slice (run
  bench-q16-1) after two fixes: the scheduler's queue-number range check,
  which at 16 queues per slice accepted no queue (every run failed, no
  grant), and the `credit_starve` run, which asked a slice for more cells
  than it has slots. Still missed: `workload` at 16 queues per slice with
  seeds 2 and 3 (3.994 and 3.993 beats per cycle against 3.995; these
  seeds are not in the bench's list). No layout was built at 12 or 16.

Run signoff-1 (commit 272c927, from an empty build folder) signed off
both partitions (runs slice-18 and scheduler-14, 85 and 186 minutes) and
built the top in 106 minutes; its records are in `runs/signoff-1.rst`.
No `make signoff` has yet run to its end, so its total duration is not
known: partitions about 3 hours, the top about 2 hours, its sign-off
30 minutes.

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
sign-off: `rob_slice` slice-19 and `rob_scheduler` scheduler-15 (signed
off), `rob_slice_b0` slice-b0-14 (open), `rob_top` rob_top-13 (not signed
off; run rob_top-16's sign-off ran without `--record`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +35.8 ps; scheduler +7.1 ps; top +19.6 ps; flat +10.6 ps | slice-19, scheduler-15, rob_top-16; flat timing func/SS (signoff-1) |
| Hold at SS, TT and FF, 5 ps uncertainty | slack 0 or more | slice +19.5 / +8.0 / +2.1 ps; scheduler +8.9 / +6.1 / +3.2 ps; top +4.5 / +5.0 / -0.84 ps (miss, cause corrected, row P18); flat +6.3 / +7.5 / -3.1 ps (miss, row P19) | slice-19, scheduler-15, rob_top-16, signoff-1 |
| Insertion delay, block clock pin to every sink | 600 ps at most | flat 440.4 / 541.1 / 589.3 ps (min / mean / max) | signoff-1 |
| Skew | 100 ps at most (plan: 90) | flat 148.9 ps (miss); port registers against sign-off's 58.8 ps: slice 28.8 ps, scheduler 36.2 ps, top 62.1 ps (miss; lift cap raised, run rob_top-17 lifted in six rounds, not signed off) | signoff-1; slice-19, scheduler-15, rob_top-16 |
| Partition pins, top's tree | about 250 ps, within 15 ps | 272.1 to 289.3 ps, spread 17.2 ps (miss) | signoff-1 |
| Max transition, signal and clock | 150 ps and 80 ps | slice met, clock pins 33.2 ps (TT); scheduler met, clock pins 19.9 ps (TT); clock-net loads at most 74.7 and 67.7 ps (slice-18, scheduler-14); top: sign-off's slew checks pass, 0 of 2,367 clock-net loads over 80 ps (worst 69.4 ps) | slice-19, scheduler-15, rob_top-16 (`clock_net_slew.tcl`) |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.995% (6.96 mV); scheduler 0.874%; top 0.68% (VDD), 1.15% (VSS) at its own grid; summed top and slice 1.664% (VDD), 2.148% (VSS) | slice-19, scheduler-15, rob_top-13; `make measure-ir` (measure-3, on slice-16) |
| Egress throughput | 870 Gb/s | 4.00 beats per cycle, 870.7 Gb/s | bench run `test=workload` |
| Grant rate, bursts and one port | one per cycle | 1.00 in all three patterns | bench run `test=burst` |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `test=workload` |
| SLVT share | 35% of cells | slice 23.89%, scheduler 20.95%, top 19.05% | `cell_shares.tcl` on slice-17, scheduler-13 and rob_top-13 |
| Hold buffers | under 10% of cell area | slice 9.04%, scheduler 2.58% (top 3.45%, not judged outside a partition) | `cell_shares.tcl` on slice-17, scheduler-13 and rob_top-13 |
| Utilization | 54% slice, 52% scheduler | slice 53.62%, scheduler 51.85% | `cell_shares.tcl` on slice-17 and scheduler-13 |
| Channels between partitions | 12 um at most | 6.048 to 6.102 um | `make measure-channels` |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | slice and scheduler clean; top DRC, routing and LVS clean (rob_top-16); run rob_top-17's ECO route stood at 370 markers | slice-19, scheduler-15, rob_top-16, rob_top-17 |
| Coverage | 90% of lines and branches | 100% and 100% on every level | CI bench run |
| Scan shift through every chain | every chain delivers | slice 8 x 428, scheduler 502 and 503, top chains 0 to 7 2,214 and 2,215 flops through the partitions, 8 to 12 386 to 409 of its own: all pass on the final databases | `make scan-sim` (scan-2; the top again on rob_top-13, scan-3; slice-19 and scheduler-15, scan-4) |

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

- `rob_top`: no sign-off of the present scripts yet. Run rob_top-17's
  ECO route did not converge after a DRT-1231 restart (370 markers on the
  clock nets' pad shapes and the grid, as in run rob_top-14); the next
  lead is the restart itself, which lays one net anew and starts the
  whole incremental route over. The causes of run rob_top-16's two misses
  (hold -0.84 ps at FF, port skew 62.1 ps) are corrected (rows P18 and
  P13), but no sign-off has shown it; their pending rows stay.
- Flat timing and clock window (review rows P4, P13, P19; run signoff-1):
  hold -3.1 ps at FF on two slice grant inputs (the views' missing
  on-chip variation, row P19, corrected in the top's ECO, not yet run to
  a layout), skew 148.9 ps against 100 ps. Of that skew the slices' own
  sinks take 81 ps (219 to 300 ps after the pin, derated), the partition
  pins 17 ps, and the reset synchronizers, which the tree step leaves
  early (row P15), stand 16 ps under the other top registers. Three tree
  steps (runs rob_top-12, rob_top-13, rob_top-16) missed it; the slice's
  own tree is the next lead.
- B0: `rob_slice` open on slew (best 7 pins at 105.7 ps, run
  slice-b0-12; 29 at 117.3 ps in run slice-b0-14); `rob_scheduler` not
  finished (run scheduler-b0-2); `rob_top` not run; flat timing at B0
  margins not run.
- `rob_scheduler`: 181 minutes from synthesis to sign-off at 8 threads
  (review row P1).
- `make signoff` whole has not run to its end; its total duration is not
  known.
- Scan shift of the top on its latest layout (last: scan-3 on run
  rob_top-13). The partitions' final databases of runs slice-19 and
  scheduler-15 pass scan shift, and the four-state check passes on the
  synthesized netlists of slice-19, scheduler-15 and rob_top-17 (run
  scan-4).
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
