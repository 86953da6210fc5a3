# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route, before its ECO stage, run rob_top-22 on the RTL before the spill queue](runs/rob_top_routed.png)

The specification is in `doc/`: the design specification
(`doc/specification.rst`), the interface with every port, register and
ordering rule (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the partitions' units (`doc/scheduler.rst`,
`doc/slice.rst`, `doc/top.rst`), the implementation
(`doc/implementation.rst`, `doc/top_floorplan.rst`), the verification plan
(`doc/verification.rst`) and the Murphi models (`doc/models.rst`).

## Status

The RTL changed after the last sign-off of every level, to mend five
faults: one request port with deep flows gave fewer than one grant per
cycle (commits b53844e and fb59b4a: refills posted only for a flow whose
own field of the counter macro is nonzero, from a map of nonzero fields
kept per macro row), a few deep flows granted in turn gave 0.89 grants
per cycle (commit 9df723d: a grant that leaves the flow's local count at
1 also posts a refill while the port's refill queue holds fewer than
four entries), a short core reset could reach the partitions an edge
later than the top's own registers (commit b53844e: the reset
synchronizers assert and release on clock edges, the band valids are
reset), and `INGRESS_COLLISIONS` counted a collision from just before a
short reset (the crossbar's flag and count stages are reset), and runs
of spills on one port held back the refills of deep flows being granted
until they ran dry, 0.8750 grants per cycle (commit c76b2f6: spills wait
in a queue per port behind refills, and a spill joins its flow's waiting
entry). Every level is therefore laid out again. The slice's RTL is
unchanged since b53844e. Both partitions were rebuilt from an empty build
folder (runs slice-24 and scheduler-23), with a new mend in the gate swap
stage for clock-path slew, which sign-off does not judge (known issues
below). The top has not been laid out on the present partitions. Figures
below name their runs. This text was brought up to date at the commit
that records runs slice-24, scheduler-23, ready-window-1 and ci-38.

| Level | Verdict on the present RTL | Run | Commit |
|---|---|---|---|
| `rob_slice` | SIGNOFF PASS, and the own clock-path slew check passes | slice-24: layout from an empty build folder (`make -C flow final-rob_slice NUM_CORES=6`, slice RTL unchanged since b53844e), gate swap stage with the clock-path mend, sign-off (`make signoff-rob_slice JOBS=5`, 12 minutes); the gate swap stage of 3b3c2d1 gives the same database | 873ded9, 3b3c2d1 |
| `rob_scheduler` | SIGNOFF PASS (setup +0.07 ps at SS), and the own clock-path slew check passes | scheduler-23: layout from an empty build folder (`make -C flow final-rob_scheduler NUM_CORES=8`), gate swap stage with the clock port buffer, sign-off (`make signoff-rob_scheduler JOBS=10`, 10 minutes) | c76b2f6 (RTL), 3b3c2d1 (flow) |
| `rob_top` | not signed off: routed on the RTL before the spill queue, on the scheduler's views before its ECO stage; not laid out on the partitions of runs slice-24 and scheduler-23 | rob_top-22 (`make top JOBS=8`) | 189ca47 (layout) |
| B0 of every level | deferred, not run on the present RTL | | |

- `rob_slice` (run slice-24, `runs/slice-24.rst`): rebuilt from an
  empty build folder at 6 threads, the route and ECO stages gave the
  figures of run slice-22. The SDC limits clock paths to 80 ps, which the
  timer leaves out of its slew checks, so sign-off passed four pins of
  one gated tree's root net at up to 81.89 ps at SS (81.81 ps at FF).
  The gate swap stage now splits such a net: one buffer halfway to its
  four slow loads, two nets routed again. After it the worst clock-path
  pin reads 73.36 / 72.34 / 70.06 ps at SS / FF / TT
  (`scripts/measure/clock_path_slew.tcl`). Sign-off: SIGNOFF PASS, setup
  +37.5 ps at SS, hold +19.4 / +7.7 / +1.8 ps at SS / TT / FF (+2.1 ps at
  FF before the split), skew 77.5 ps, 15,197 synthesized cells, 3,103.1
  um2 of cells, 57.1 mW, IR drop 0.994%, DRC, LVS and gate-level
  simulation passing, coverage 100% of lines and branches, mutants 30 of
  30 and 18 of 20 (survivors `release_arbiter` line 127 and
  `crc32_check` line 91, both proved equivalent by `make mutant-proofs`,
  run crc-proof-1).
- `rob_scheduler`, present RTL (runs held-queue-1, place-area-1,
  scheduler-22 and scheduler-23): the held-queue loads give a grant in every cycle at 8
  and 16 queues per slice (0.8750 in turn and 0.9500 to 0.9725 at random
  before), every other run passes, and the scheduler's bench, coverage
  (100% of lines, 99.2% of branches) and mutant checks pass with one
  survivor, which the exact counts at a flow's limit added to `refill`
  kill in a scratch bench. Sign-off scheduler-23 reran the mutant check
  on the bench with them: 30 of 30 (one set aside) and 20 of 20, no
  survivor.
  Synthesis 6,131.5 um2 against 6,134.1 before the change: the row maps'
  clock gates pay for the spill queue. Run scheduler-22 took run
  place-area-1's placement (53.28%, setup +21 ps); its tree step ended at
  +5.5 ps after repair, with the registers' latency at SS 257.7 / 290.3
  / 308.6 ps (least / mean / most). Global route: no overflow (M2
  70.9%, M3 69.0%), repair to -5.0 ps, and -23.0 ps in the stage's
  closing report on the G1 loop (`stage_valid` to `stage_source[0]`),
  against +1.8 ps in scheduler-18. Run scheduler-23
  (`runs/scheduler-23.rst`) rebuilt it from an empty build folder at 8
  threads: detailed route clean after seven passes (79 minutes), ECO
  stage 2 hours 4 minutes (routed -4.6 ps setup and -5.6 ps hold before
  its hold round). On the ECO stage's result one clock-path pin reads
  80.15 ps at SS, the input of the ECO's split buffer at the end of the
  `core_clk` port's wire. The gate swap stage now puts a buffer at such
  a port (74.56 ps after it). Sign-off: SIGNOFF PASS, setup +0.07 ps at
  SS (no margin left), hold +19.0 / +12.0 / +2.8 ps at SS / TT / FF,
  skew 70.0 ps, port skew 35.1 ps, clock slew 25.3 ps, IR drop 0.874%,
  24.1 mW, 43,645 synthesized cells, 7,326.8 um2 of cells, coverage 100%
  of lines and branches, mutants 30 of 30 and 20 of 20.
- `rob_scheduler`, RTL before the spill queue (runs scheduler-18 to
  scheduler-21, `runs/scheduler-18_20.rst`): global route +1.8 ps after repair, no
  overflow; detailed route clean in 8 passes (2 hours 55 minutes, 20.5
  GB); the ECO stage's first round left 16 refill-entry clock-gate
  enables at -12.8 to -17.1 ps, since `repair_timing` leaves clock-gate
  checks out of its endpoints. A new stage after the ECO stage
  (`scripts/gate_swap_stage.sh`) gives the LVT and RVT cells on those
  paths their SLVT masters (29 cells, no cell or wire moved): setup +5.6
  ps. Sign-off scheduler-19 on that database: SIGNOFF FAIL on one check,
  electrical (slew at SS in both modes: a half adder's carry net, kept
  from repair as every adder carry net is, reads 180.1 ps at its load
  and 179.5 ps at its driver against 150 ps); slack, routing, DRC, LVS,
  IR (0.874%), bench, coverage (100% of lines and branches), mutants (30
  of 30, 20 of 20) and gate-level simulation pass; hold +23.7 / +12.5 /
  +3.8 ps at SS / TT / FF; 44,676 synthesized cells, 7,111.7 um2. The
  stage now also mends such nets with a buffer at the driver (run
  scheduler-20: 29 cells to SLVT again, a `BUFx4_ASAP7_75t_SL` at the
  half adder, two nets routed again; run scheduler-21, route 210, 187,
  187, 2 and 0 markers in 1 hour 29 minutes). Sign-off scheduler-21 on
  it: SIGNOFF PASS, 28 checks (setup +5.6 ps, hold +23.8 / +12.5 / +3.8
  ps, skew 71.6 ps, port skew 37.0 ps, clock slew 23.0 ps, IR 0.874%,
  25.2 mW), after the two slew rows were taken out of `signoff/pending`,
  where nothing failed under them. Own measurement on
  scheduler-18's database: utilization 57.07% against the plan's 52 +/-
  1% (a miss: the outline was sized for the RTL before the mends), SLVT
  21.07% of cells (limit 35%), hold buffers 2.32% of cell area (limit
  under 10%).
- `rob_top` (run rob_top-22): placed and routed on the RTL before the
  spill queue, on the scheduler's views before its ECO stage (the
  scheduler's interface has not changed since): global route +2.0 ps
  after repair on `rob_ready`, no overflow; detailed route 8,754 to 0
  markers in 7 passes (1 hour 8 minutes, 17.5 GB). Its ECO stage was
  stopped in its hold round; it is to run again on the views of runs
  slice-24 and scheduler-23, followed by sign-off. The last signed-off top, run rob_top-19 (SIGNOFF
  PASS at commit e435fe5), is of the RTL before the mends of b53844e.
- Testbench on the present RTL: the few-deep-flow loads (`few_deep`,
  `few_deep_half`, each with a four-source and a two-port variant, inside
  `burst` and alone, and a pair load without a rate check) hold a grant in every cycle at 8 and 16 queues per
  slice, seeds 1 to 3, where the RTL of be57008 gave 0.8900 (0.9825 to
  1.0000 on the half-cycle loads), and every regular run passes at 8 and
  16 queues per slice, seed 1 (run refill-early-1, scratch builds). The
  `refill` run fills both ports' refill queues and closes the port's G1
  mask for 53 to 55 cycles at 8 and 16 queues per slice, and fails with
  that mask held open (run refill-queue-2, scratch probe). Still missed
  outside the bench's regular seeds: `workload` at 16 queues per slice
  with seed 3, 3.9950 beats per cycle (869.66 Gb/s) against 3.99656
  (870 Gb/s), and seed 7 (3.9960), the same figures on the present RTL
  (run workload-q16-2, seeds 1 to 8, the other six passing at 3.9970 to
  4.0000) as before the early refill, where run workload-q16-trace
  traced them to the bench's fabric delay at the window's start.
- Murphi models on the early-refill rule (run model-2): both pass (the
  pipeline model takes the early post as a free choice), and every
  listed mutant is stopped by its check (`no_cancel_waiting` with three
  refill entries, as it survived with two).

The B0 revision is deferred. Its ECO scripts (`flow/eco/b0_route.tcl`,
`flow/eco/b0_stage.sh`), sign-off configurations (`signoff/*_b0.toml`),
limits check and touched-cell count stay in the tree, outside `make
signoff` and CI. They last ran at commits c4b4743 to d4d9f8c on the A0
layouts of the RTL before these mends (runs slice-b0-15, slice-b0-16 and
scheduler-b0-3); `signoff/pending` keeps the slice B0's slew row from
those runs.

What fails stands in `signoff/pending`, a row each with its figure, cause
and the attempts made.

### RTL freeze

The RTL was frozen at commit 0d752ff. An RTL change since then needs a
reason from a report, a review or a failing test, recorded in `runs/`:
the top's scan chains (review rows S1 and S2), and the five mends above
(runs bench-rates-1, bench-reset-1, refill-early-1 and held-queue-1). The outline of each level
follows from the utilization targets and a die of about 2.7 to 1
(partition implementation, section 2, and top floorplan, section 2). The
following table gives the outlines.

| Level | Die (um) | Core (um) |
|---|---|---|
| `rob_slice` | 101.466 x 123.66 | 99.306 x 121.50, at (1.08, 1.08) |
| `rob_scheduler` | 110.16 x 123.66 | 108.00 x 121.50, at (1.08, 1.08) |
| `rob_top` | 555.984 x 207.36, 2.68 to 1 | 553.824 x 205.20, at (1.08, 1.08) |

## Targets and measured results

The following table gives each target against its measured figure on the
present RTL. Where a level has not been signed off on it, the figure of
its last sign-off on the earlier RTL is given and marked as such; those
figures do not describe the present design. Sign-off figures are in
`runs/signoff.csv`, each level's rows from its last whole sign-off
(`rob_slice` slice-24; `rob_scheduler` scheduler-23; `rob_top` rob_top-19,
on the RTL before b53844e).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` and `ring_clk` | 850 MHz (1.176 ns) and 200 MHz (5.0 ns) | sign-off clocks of every level at these periods; slice and scheduler met; top met on the earlier RTL only | slice-24; scheduler-23; rob_top-19 (earlier RTL) |
| Scan shift | 100 MHz on every clock | shift mode met at SS, TT and FF: slice and scheduler; top on the earlier RTL only | slice-24; scheduler-23; rob_top-19 (earlier RTL) |
| Input delay of cells, requests, `egr_ready` and `crd_*` | 470 ps | top's ports met on the earlier RTL only; present RTL not laid out at the top | rob_top-19 (earlier RTL) |
| Output delay of egress | 530 ps | as above | rob_top-19 (earlier RTL) |
| Output delay of grants and `rob_ready` | 590 ps | as above | rob_top-19 (earlier RTL) |
| Register ring | 2.0 ns each way | as above | rob_top-19 (earlier RTL) |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +37.5 ps; scheduler +0.07 ps; top not signed off on the present RTL | slice-24; scheduler-23 |
| Hold at SS, TT and FF, 5 ps uncertainty | slack 0 or more | slice +19.4 / +7.7 / +1.8 ps; scheduler +19.0 / +12.0 / +2.8 ps | slice-24; scheduler-23 |
| Insertion delay, skew, partition pins, flat timing | 600 ps; 100 ps; about 250 ps within 15 ps | not measured on the present RTL (flat skew 176.3 ps, a miss, on the earlier layouts) | measure-5 (earlier RTL) |
| Max transition, signal and clock | 150 ps and 80 ps | signal: slice and scheduler pass at sign-off. Clock paths, which sign-off judges against 150 ps (known issues below): slice worst 73.36 ps at SS after the gate swap stage's clock mend, 81.89 ps before it; scheduler worst 74.56 ps after the gate swap stage's port buffer, 80.15 ps before it | slice-24; scheduler-23 |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.994%; scheduler 0.874% | slice-24; scheduler-23 |
| Egress throughput | 870 Gb/s (3.99656 beats per cycle) | 3.9980 beats per cycle, 870.3 Gb/s (8 queues per slice, seed 1); at 16 queues per slice seed 3 misses, 3.9950 | bench run `workload` in slice-24; bench-rates-1 |
| Grant rate, bursts, one port and a few deep flows | one per cycle | a grant in every cycle of each window: two-port burst, one-port requests, deep backlog, the one-port deep, mixed-row and spread loads, four deep flows granted in turn (backlog drained, and with requests on half the cycles), and four deep flows beside spills to a queue held at its cap (requests in turn and at random), at 8 and 16 queues per slice | bench run `burst` (scheduler bench on c76b2f6, held-queue-1); bench-rates-1; refill-early-1 |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `workload` in slice-24 |
| Resets | any pulse resets the block; every register on the same edges | a grant in every cycle and no stuck source, queue or slot after short and long core resets with the partitions' reset 0 to 1.17 ns late, 32 of 32 runs | `make reset-skew` (run reset-skew-1) |
| SLVT share, hold buffers, utilization, channels | 35%; under 10%; 54% slice, 52% scheduler; 12 um | scheduler before the spill queue: SLVT 21.07% of cells, hold buffers 2.32% of cell area, utilization 57.07%, a miss of the 52% target; present RTL 53.28% at placement, about 57.3% expected at the end, a miss; slice and top not measured on the present RTL | scheduler-18 (`scripts/measure/cell_shares.tcl`); place-area-1 |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | slice and scheduler clean | slice-24; scheduler-23 |
| Coverage | 90% of lines and branches | slice 100% and 100%; scheduler 100% and 100% | slice-24; scheduler-23 |
| Scan shift through every chain | every chain delivers | not run on the present layouts | |

## Closed and open

Closed:

- Specification, interface, integration notes, top level document and
  review table, true of the present RTL (reset edges, outputs undefined
  at power-up until the first reset edge, shortest reset pulse,
  `rob_ready` bounds from the pin, ring crossing bounds, queue numbering
  for any queue count, refill posting with the early refill, and the
  read budget with what it does not bound).
- The testbench holds every rate check at its target (a grant in every
  cycle of a steady window; 870 Gb/s) and prints four decimals; it runs
  the one-port deep, mixed-row and spread loads and the few-deep-flow
  loads inside `burst`, because sign-off takes at most twelve runs, and
  each alone outside sign-off (runs bench-rates-1 and refill-early-1).
- Reset runs on the synchronized reset's edges, `reset_counters` (every
  status counter across short core resets) and `reset_sweep` (short and
  long resets against arrivals and frees, grant order after each), the
  last also with the partitions' reset delayed as the layout delays it
  (`make reset-skew`, in CI); each fails on the RTL before the mend
  (`make reset-skew-test`, run bench-reset-1).
- The five faults mended in RTL (commits b53844e, fb59b4a, 9df723d and
  c76b2f6), the held-queue loads in `burst` and alone (`held_queue`,
  `held_queue_random`), which fail on the RTL before c76b2f6 and pass on
  it at 8 and 16 queues per slice (run held-queue-1), and the Murphi
  pipeline model following the spill-queue rule (run model-3).
- Tests for surviving mutants: the gap after beat 0 in `ingress_errors`,
  the one- and two-source rounds of `burst`, the `reset_rows` run, and
  equivalence proofs of the slice's `release_arbiter` and `crc32_check`
  mutants (`make mutant-proofs`, in CI; the CRC proof by ABC's
  property-directed reachability in 8 s, run crc-proof-1); the pair load of `few_deep`, whose two deep
  flows granted in alternate cycles stop the `request_counter` line 176
  mutant (the top's bench mutant check 30 of 30 and 20 of 20, run
  mutant-pair-1); at 16 queues per slice the `pending_map` line 251
  mutant fails `burst` in each of the 64 queues and the `request_counter`
  line 289 mutant fails `reset_rows` (scratch copies, run mutant-q16-1);
  the `refill` run fills each port's refill
  queue under the early-refill rule and fails with the full-queue mask
  held open (run refill-queue-2, on the RTL before the spill queue; with
  the spill queue it still fills both, 39 and 35 cycles, run
  refill-probe-1); the
  exact grant and overflow counts at a flow's limit in `refill`, which
  stop the survivor of the spill sum's rounding on port 1 in a scratch
  bench (held-queue-1).
- The scheduler's ECO hold-round route stops after 20 passes and then
  falls back to a route of every wire (commit e6653f9).
- The gate swap stage after the ECO stage (`scripts/gate_swap_stage.sh`,
  `flow/eco/gate_swap.tcl`): clock-gate enables below 5 ps get SLVT
  cells on their worst paths (run scheduler-18: 16 enables from -17.1 ps
  on the ECO's first round to +5.6 ps at sign-off); its slew mend, a
  buffer at the driver of a dont_touch adder carry net, passes sign-off
  (run scheduler-21).
- The `rob_ready` window after a core reset (`QUIET_TIME` + 5 to
  `QUIET_TIME` + 4 core cycles plus 6 ring cycles after the last reset
  edge, interface document section 6) is checked in every run after each
  core reset that no ring reset overlaps. A ring node that flags its
  settings loaded before the first transfer (`ring_node` line 155 with
  `complete` inverted, a scratch copy) passed every CI run before it and
  now fails `core_reset`, `short_reset`, `reset_counters`, `reset_sweep`,
  `reset_rows` and `make reset-skew` (run ready-window-1).
- Clock-path slew: `scripts/measure/clock_path_slew.tcl` (`make
  measure-clock-slew`, part of `make measure`) holds every pin of every
  clock network net against the SDC's 80 ps clock-path limit at SS, FF
  and TT in both modes, where sign-off judges them against 150 ps. It
  fails on the slice's ECO stage result (four pins, 81.89 ps) and on two
  bad inputs in CI (`make clock-slew-test`). The gate swap stage mends
  clock nets above 76 ps on the final extraction, by an SLVT driver or a
  buffer halfway to the slow loads (run slice-24: 73.36 ps, sign-off
  passes).
- CI: `make test` leaves out the deferred B0 checks and adds
  `reset-skew` and `mutant-proofs`; the dry run ci-22 (clean clone of
  b36839b, empty HOME, the spill-queue RTL and the new loads and limit
  checks) passed in 2,240 seconds beside the scheduler's detailed route:
  bench, coverage and mutant checks of all three levels, the slice's
  flow to global placement, the floorplan check, the early checks, the
  four-state check, `reset-skew` (32 of 32) and both mutant proofs. The
  gate swap stage is outside CI.

Open:

- Scheduler setup at SS stands at +0.07 ps (scheduler-23): a later
  change to its layout has no margin.
- Scheduler utilization: 57.07% at the end of scheduler-18 and 53.28%
  at placement on the present RTL against the requirement of 52%, with
  the outline fixed. Run place-area-1 finds the counter's field maps
  (1,024 flops) behind most of the rise and no placement or tree setting
  that recovers it; the miss stands until the scheduler's logic shrinks
  by some 650 um2.
- Pipeline model: passes on the spill-queue rule with flow 0 held at
  seven requests (921 s at four threads, run model-3; `make -C model`
  575 s at six, run model-5); 30 of its 31 listed mutants are stopped
  and `no_post_count` (the refill-entry mask ignoring G2's post) survives
  the whole search (run model-6); the mutant that leaves queued
  spills out of refill posting survives the whole search (run model-4),
  because at the model's size no grant empties a flow whose only excess
  is queued.
- `rob_top` on the present RTL: placed and routed on the RTL before the
  spill queue (run rob_top-22, interface unchanged); ECO stage on the
  views of runs slice-24 and scheduler-23, sign-off, its clock-path
  slew; then flat
  timing and the clock window (a miss of 176.3 ps against 100 ps on the
  earlier layouts), scan shift, the four-state check on netlists and the
  hand-off.
- Flat shift-mode setup on the earlier layouts (run measure-5): -18.4 ps
  on two paths from the `core_rst_n` port into the scheduler's
  synchronous-reset registers; not re-measured.
- `workload` at 16 queues per slice, seeds 3 and 7: 3.9950 and 3.9960
  beats per cycle on the present RTL (run workload-q16-2), as before the
  early refill (bench load at the window's start, run
  workload-q16-trace).
- The early refill's read budget is bounded by the queue fill at which
  it stops, not by a proof (scheduler document, section 6.4); the rate
  loads are the evidence.
- The `rob_ready` window is not checked after the power-on reset, after
  a reset that a ring reset overlaps or around a `QUIET_TIME` write, and
  no run holds `ring_rst_n` low or stops `ring_clk` through a core
  reset. The late bound fails a one-cycle-late scratch mutant only at
  seeds 3 to 6, not at the sign-off seed (run ready-window-1).
- B0 of every level (deferred), and the release.
- One `make signoff` from a clean checkout.

### Known issues

Sign-off's electrical check does not show the items below: the timer
leaves the SDC's `-clock_path` transition limit (80 ps) out of its slew
checks and judges clock pins against the design's 150 ps. The own check
`make measure-clock-slew` stands in for it. Each item has the name that a
sign-off report would give it.

| Item | Figure before the mend | State |
|---|---|---|
| `rob_slice:electrical:slew/func/SS` and `slew/shift/SS` | 4 pins over 80 ps, worst `eco_clock_split_0/A` 81.89 ps, `clkbuf_4_8__f_u_egress_port/g_entry[1].g_quarter[2].quarter_clk/A` 81.87 ps (ECO stage's result, run slice-24) | met: worst 73.36 ps (slice-24) |
| `rob_slice:electrical:slew/func/FF` and `slew/shift/FF` | 4 pins over, worst 81.81 ps at `eco_clock_split_0/A` | met: worst 72.34 ps (slice-24) |
| `rob_scheduler:electrical:slew/func/SS` and `slew/shift/SS` | 1 pin over, `eco_clock_split_0/A` 80.15 ps (ECO stage's result, run scheduler-23) | met: worst 74.56 ps (scheduler-23) |
| `rob_top` clock paths | not measured: the top has not been laid out on these partitions | open |

No item is a miss on the present partitions. The check covers only
`make measure`'s final databases; CI runs it on two bad inputs alone
(`make clock-slew-test`), since CI builds no clock tree.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and SymbiYosys with Yices and ABC
(`make mutant-proofs`). `make model` needs `rumur` from
Debian's packages.

## Use

The test command is `make test`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make test` | CI: lock; design, bench, coverage and mutants of every level; the flow of `rob_slice` through global placement with its checks; the floorplan check; the early sign-off checks of every level; the four-state check on RTL; the reset sweep with late partition resets (`reset-skew`); the equivalence proofs of surviving mutants (`mutant-proofs`) |
| `make model` | the Murphi models (outside CI) |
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
