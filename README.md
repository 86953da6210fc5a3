# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route, before its ECO stage, run rob_top-24 on the present partitions](runs/rob_top_routed.png)

The specification is in `doc/`: the design specification
(`doc/specification.rst`), the interface with every port, register and
ordering rule (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the partitions' units (`doc/scheduler.rst`,
`doc/slice.rst`, `doc/top.rst`), the implementation
(`doc/implementation.rst`, `doc/top_floorplan.rst`), the verification plan
(`doc/verification.rst`) and the Murphi models (`doc/models.rst`). Each
run named below has a row in `runs/runs.csv`, and most a record in
`runs/`.

## Status

This text is true of the commit that records runs slice-25, scheduler-24,
rob_top-24, measure-6, held-rows-1 and ci-42, and gives the figures of the
runs it names. The RTL is that of commit c76b2f6 (the slice's unchanged since
b53844e); the flow's last change to the partitions is commit 3b3c2d1.

| Level | Verdict | Run |
|---|---|---|
| `rob_slice` | SIGNOFF PASS; own clock-path slew check passes | slice-24 (`make -C flow final-rob_slice NUM_CORES=6`, `make signoff-rob_slice JOBS=5`); slice-25, the same commands on a new build machine, gave every figure again |
| `rob_scheduler` | SIGNOFF PASS, setup +0.07 ps at SS; own clock-path slew check passes; utilization 58.79%, a miss of 52% | scheduler-23 (`make -C flow final-rob_scheduler NUM_CORES=8`, `make signoff-rob_scheduler JOBS=10`); measure-6 |
| `rob_top` | not signed off on the present RTL: placed, routed (detailed route clean) and through its ECO stage (setup +17.4 ps, hold +1.2 ps) on the views of the slice's final and the scheduler's route-stage database; the ECO stage on the scheduler's final views and sign-off are not run. Last SIGNOFF PASS: rob_top-19, on the RTL before b53844e | rob_top-23, rob_top-24 (`make top JOBS=8`, `make -C flow top-final NUM_CORES=8`) |
| B0 of every level | deferred, not run on this RTL | |

The build machine was replaced, and both partitions were built again from
an empty build folder at the same commits and thread counts. The slice
(run slice-25) gave the figures of slice-24 at every stage and at
sign-off (SIGNOFF PASS, `runs/signoff.csv` unchanged). The scheduler (run
scheduler-24) gave those of scheduler-23 through its route and ECO stages
(detailed route 18,558 to 0 markers, ECO stage routed at -4.6 / -5.6 ps
before its touch-up round); its gate swap stage was running when this
text was written, and it has not been signed off again.

## Targets and measured results

Sign-off figures are in `runs/signoff.csv`, each level's rows from its
last whole sign-off (`rob_slice` slice-24, `rob_scheduler` scheduler-23,
`rob_top` rob_top-19, on the RTL before b53844e).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` and `ring_clk` | 850 MHz (1.176 ns) and 200 MHz (5.0 ns) | sign-off clocks of every level at these periods; slice and scheduler met; top on the RTL before b53844e only | slice-24; scheduler-23; rob_top-19 (earlier RTL) |
| Scan shift | 100 MHz on every clock | shift mode met at SS, TT and FF: slice and scheduler; top on the RTL before b53844e only | slice-24; scheduler-23; rob_top-19 (earlier RTL) |
| Input delay of cells, requests, `egr_ready` and `crd_*`; output delay of egress; of grants and `rob_ready`; register ring | 470 ps; 530 ps; 590 ps; 2.0 ns each way | top ports met on the RTL before b53844e only | rob_top-19 (earlier RTL) |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +37.5 ps; scheduler +0.07 ps; top +17.4 ps in its ECO stage's hold round on the views named above, not signed off | slice-24; scheduler-23; rob_top-24 |
| Hold at SS, TT and FF, 5 ps uncertainty | slack 0 or more | slice +19.4 / +7.7 / +1.8 ps; scheduler +19.0 / +12.0 / +2.8 ps; top +1.2 ps at the ECO stage's own check, not signed off | slice-24; scheduler-23; rob_top-24 |
| Insertion delay, skew, partition pins, flat timing | 600 ps; 100 ps; about 250 ps within 15 ps | not measured on the present partitions (flat skew 176.3 ps, a miss, on the earlier layouts) | measure-5 (earlier RTL) |
| Max transition, signal and clock | 150 ps and 80 ps | signal: slice and scheduler pass at sign-off; clock paths (own check): slice 73.36 ps, scheduler 74.56 ps at SS; top 68.60 ps at SS after its ECO stage (func mode, 185.07 ps before it; known issues) | slice-24; scheduler-23; rob_top-23, rob_top-24 |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.994%; scheduler 0.874%; top not signed off on the present RTL | slice-24; scheduler-23; rob_top-19 (earlier RTL) |
| Egress throughput | 870 Gb/s (3.99656 beats per cycle) | 3.9980 beats per cycle, 870.3 Gb/s (8 queues per slice, seed 1); at 16 queues per slice seeds 3 and 7 miss, 3.9950 and 3.9960 | bench run `workload` in slice-24; workload-q16-2 |
| Grant rate | one per cycle | a grant in every cycle of each window of the two-port burst, one-port, deep backlog, one-port deep, mixed-row, spread, few-deep and held-queue loads at 8 and 16 queues per slice; **miss** in the in-turn held-row loads: 0.7875 with 32 held flows (8 and 16 queues per slice), 0.9525 with 22 and 0.8925 with 30 (8 queues per slice) | bench run `burst` in scheduler-23; refill-early-1; held-queue-1; held-rows-1 |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `workload` in slice-24 |
| Resets | any pulse resets the block; every register on the same edges | a grant in every cycle and no stuck source, queue or slot after short and long core resets with the partitions' reset 0 to 1.17 ns late, 32 of 32 runs | `make reset-skew` (run reset-skew-1) |
| Utilization | 54% slice, 52% scheduler | slice 53.63%; scheduler 58.79%, **a miss** | measure-6 |
| SLVT share, hold buffers | 35%; under 10% of cell area | slice 23.91%, 9.04%; scheduler 19.26%, 2.09% | measure-6 |
| Channels between partitions | 12 um | passed on the earlier layouts; the outlines are unchanged | measure-5 (earlier RTL) |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | slice and scheduler clean; top not signed off on the present RTL | slice-24; scheduler-23; rob_top-19 (earlier RTL) |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level, from the design bench alone | slice-24; scheduler-23; ci-41 (top, bench and coverage checks only) |
| Scan shift through every chain | every chain delivers | not run on the present layouts (13 chains passed on rob_top-19) | scan-5 (earlier RTL) |

## Known issues

- **Grant rate with runs of spills longer than the spill queue (a
  miss).** With all requests on one port, four deep flows granted in turn
  and every request of the port going in turn to flows that cannot be
  granted, the held-row load gives 0.7875 grants per cycle with 32 such
  flows at 8 and 16 queues per slice, 0.9525 with 22 and 0.8925 with 30
  at 8 (4 to 20 and 24 to 28 pass; drawn at random, 4 to 32 pass). The
  flows taken in turn spill in runs of one spill a cycle to different
  flows, and once the eight-entry spill queue holds seven, spills take
  every macro read until the run ends while the granted flows run dry.
  The number of such flows is bounded only by a port's 512 flows (1,024
  at 16 queues per slice); keeping a waiting spill for each takes about a
  flop per flow, some 373 um2 of scan flops at 8 queues per slice, which
  the scheduler's outline and utilization do not allow (scheduler
  document, section 6.4). `make held-rows` shows the miss and is outside
  CI (run held-rows-1).
- **Scheduler utilization (a miss).** 58.79% of the core less its macros
  (7,383.6 um2 of cells and taps over 12,560.2 um2) against 52 +/- 1%,
  in the outline fixed at RTL freeze (run measure-6 on scheduler-23).
  Placement gives 53.28%, and the tree, repair and hold cells of the
  later stages add the rest; no placement or tree setting recovers it
  (run place-area-1). The counter's field maps (1,024 flops) and the
  spill queue are the logic added since the outline was sized.
- **Scheduler setup margin.** +0.07 ps at SS (scheduler-23): any change
  to its layout has no margin.
- **Clock-path slew is not judged by sign-off.** The timer leaves the
  SDC's 80 ps `-clock_path` limit out of its slew checks and judges clock
  pins against the design's 150 ps, so `make measure-clock-slew` stands
  in (`scripts/measure/clock_path_slew.tcl`, at SS, FF and TT in both
  modes, on two bad inputs in CI by `make clock-slew-test`). The gate
  swap stage mends clock nets above 76 ps on the final extraction.

| Item | Before the gate swap stage's mend | Now |
|---|---|---|
| `rob_slice:electrical:slew/*/SS`, `/FF` | 4 pins, worst `eco_clock_split_0/A` 81.89 ps at SS, 81.81 ps at FF | 73.36 / 72.34 / 70.06 ps at SS / FF / TT (slice-24) |
| `rob_scheduler:electrical:slew/*/SS` | 1 pin, `eco_clock_split_0/A` 80.15 ps | 74.56 ps at SS (scheduler-23) |
| `rob_top` clock paths | 9 `ring_clk` leaf-buffer inputs, worst 185.07 ps at SS (rob_top-23, route stage) | after the ECO stage's 6 split buffers, func mode: 68.60 / 68.47 / 65.88 ps at SS / FF / TT, 0 of 2,591 pins over 80 ps (rob_top-24, on the views named in the status; shift mode not measured) |

- **Flat timing and the clock window** were last measured on the layouts
  of the RTL before b53844e (run measure-5): flat skew 176.3 ps against
  100 ps, and flat shift-mode setup -18.4 ps on two paths from the
  `core_rst_n` port into the scheduler's synchronous-reset registers.
  Neither is measured on the present partitions.
- **Bench.** `workload` at 16 queues per slice misses 870 Gb/s at seeds 3
  and 7 (3.9950 and 3.9960 beats per cycle, run workload-q16-2), traced
  to the bench's fabric delay at the window's start (verification plan,
  section 7.5). The `rob_ready` window is not checked after the power-on
  reset, after a reset that a ring reset overlaps or around a
  `QUIET_TIME` write, and its late bound fails a one-cycle-late scratch
  mutant only at seeds 3 to 6 (run ready-window-1).
- **Models.** The pipeline model passes on the spill-queue rule with flow
  0 held at seven requests (run model-5); its mutants `no_post_count`
  (run model-6) and `post_ignores_spill_queue` (run model-4) survive the
  whole search.

## Closed and open

Closed: the five RTL mends of commits b53844e, fb59b4a, 9df723d and
c76b2f6 with the bench loads that fail before them (verification plan,
sections 3 and 7); the reset sweep with late partition resets (`make
reset-skew`, in CI); equivalence proofs of the slice's surviving mutants
(`make mutant-proofs`, in CI); the gate swap stage for clock-gate
enables, adder carry slew and clock-path slew; sign-off of both
partitions on the present RTL.

Open: the held-row grant-rate miss and the scheduler utilization miss
(known issues); the top on the present partitions: its ECO stage on the
final views, sign-off, clock-path slew, flat timing and the clock window,
cell shares, scan shift, the four-state check on netlists and the
hand-off; the B0 revision (deferred; its ECO scripts,
`flow/eco/b0_route.tcl` and `flow/eco/b0_stage.sh`, sign-off
configurations `signoff/*_b0.toml`, limits check and touched-cell count
stay in the tree outside `make signoff` and CI, and last ran at commits
c4b4743 to d4d9f8c on the A0 layouts of the RTL before b53844e;
`signoff/pending` keeps the slice B0's slew rows from those runs); one
`make signoff` from a clean checkout.

### RTL freeze and outlines

The RTL was frozen at commit 0d752ff. Each change since has a reason from
a report, a review or a failing test, recorded in `runs/`: the top's scan
chains (review rows S1 and S2) and the five mends above. The outlines
follow from the utilization targets and a die of about 2.7 to 1
(partition implementation, section 2, and top floorplan, section 2).

| Level | Die (um) | Core (um) |
|---|---|---|
| `rob_slice` | 101.466 x 123.66 | 99.306 x 121.50, at (1.08, 1.08) |
| `rob_scheduler` | 110.16 x 123.66 | 108.00 x 121.50, at (1.08, 1.08) |
| `rob_top` | 555.984 x 207.36, 2.68 to 1 | 553.824 x 205.20, at (1.08, 1.08) |

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and SymbiYosys with Yices and ABC
(`make mutant-proofs`). `make model` needs `rumur` from Debian's
packages.

## Use

The test command is `make test`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make test` | CI: lock; design, bench, coverage and mutants of every level; the flow of `rob_slice` through global placement with its checks; the floorplan check; the early sign-off checks of every level; the four-state check on RTL; the reset sweep with late partition resets (`reset-skew`); the equivalence proofs of surviving mutants (`mutant-proofs`); the clock-path slew check on two bad inputs (`clock-slew-test`) |
| `make model` | the Murphi models (outside CI) |
| `make held-rows` | the held-row rate loads at 8 and 16 queues per slice on scratch bench builds (outside CI; fails on this RTL, known issues) |
| `make place-LEVEL` | ORFS through detailed placement of one level |
| `make final-LEVEL` | a partition from RTL to GDS (`rob_slice`, `rob_scheduler`), ending with the ECO stage and its hold round, then the gate swap stage (clock-gate enables and slew misses on extracted wires); stages rerun when their inputs' content changes |
| `make -C flow eco-LEVEL` | the ECO stage and the gate swap stage on a routed partition; their results replace `6_final.*`, the route stage's are kept as `6_final_pre_eco.*` and the ECO stage's as `6_final_eco.*` |
| `make signoff` | every level built and signed off (partitions side by side, then the top), then the own measurements, scan shift and four-state checks; verdicts in `build/signoff/verdicts.txt` (B0 is deferred and left out) |
| `make reset-skew`, `make reset-skew-test` | the reset sweep with the partitions' core reset delayed 0 to 1.17 ns, seeds 1 to 8 (in CI); the same on the RTL of commit 826754a, which must fail (outside CI) |
| `make b0-LEVEL` | deferred, outside `make signoff` and CI: the B0 ECO on a level's routed A0 database and its B0 sign-off (`make -C flow b0-LEVEL` for the ECO alone; the top needs `make -C flow views-b0` first); last run at commits c4b4743 to d4d9f8c on the earlier A0 |
| `make touched LEVEL=...`, `make check-b0-limits`, `make test-touched` | B0 (deferred): cells touched against A0, at most 5%; the B0 limits files; both checks on their bad inputs |
| `make top` | the partitions' views, one corner a session, then `rob_top` from RTL to GDS, ending with the ECO stage |
| `make signoff-LEVEL` | `signoff run` whole on one level, into `build/signoff/LEVEL.full` |
| `make handoff` | for A0 and B0 (`HANDOFF_REVISIONS`), GDS, netlist, sign-off SPEF at SS, TT and FF and a stand-alone SDC of each mode of every level, LEF and Liberty of the partitions, into `build/handoff/a0` and `b0`; any missing file stops it (tried on the A0 partitions of runs slice-17 and scheduler-13) |
| `make scan-sim LEVEL=...`, `make xcheck` | scan shift simulation of a level's routed database; four-state check on RTL |
| `make measure` | own measurements on the final databases (flat timing in both modes at SS, TT and FF with slew per slice copy, clock window, cell shares, channels, summed IR drop); `MEASURE_VARIANT=b0 MEASURE_MARGINS=b0` for B0 |
