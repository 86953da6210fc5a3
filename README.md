# Gerenuk-ROB

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. A
scheduler partition grants 32 ingress sources a reserved reorder slot for
each cell, four reorder slices hold 128 slots of 128 bytes each and release
their output queues in grant order, and the top carries a 4x4 crossbar from
four fabric link groups, the grant and slot-free paths and a register ring.
It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as three hardened levels: `rob_scheduler`,
`rob_slice` (placed four times) and `rob_top`, with 26 SRAM macros.

![rob_top after detailed route, run rob_top-6](runs/rob_top_routed.png)

The specification is in `doc/`: the design specification
(`doc/specification.rst`), the interface with every port, register and
ordering rule (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the partitions' units (`doc/scheduler.rst`,
`doc/slice.rst`, `doc/top.rst`), the implementation
(`doc/implementation.rst`, `doc/top_floorplan.rst`), the verification plan
(`doc/verification.rst`) and the Murphi models (`doc/models.rst`).

## Status

Not signed off. The first full pass took every level from RTL to GDS and
through a whole `signoff run` (runs slice-10, scheduler-6, rob_top-6, on
the RTL of commit 0d752ff). Those databases were lost with the build
machine, so the levels are being built again from the committed files:

- `rob_slice` was rebuilt and mended by the new ECO stage (runs slice-11
  to slice-13; flow of commit 711ccc6). Its whole sign-off run misses only
  hold at the typical corner, -0.4 ps on one scan link, now a row of
  `signoff/pending`; setup, hold at SS and FF, slew, clocks, routing, LVS,
  DRC and IR pass. The whole run read the earlier rows and says FAIL;
  `--only slack,electrical` with the present rows reads slack as open and
  electrical as passed.
- `rob_scheduler` is being rebuilt with cell padding and a setup margin
  (run scheduler-7); see that record for how far it got. Its sign-off
  figures below are still those of run scheduler-6.
- `rob_top` has its grid, clock and margin fixes committed (commit
  fe77034) and a trial run (run rob_top-7) on the new slice views and the
  scheduler's tree-database views; its sign-off figures below are still
  those of run rob_top-6.

What failed stands in `signoff/pending`, a row each with its figure, cause
and run. Figures name their run; the own measurements (run measure-1) were
made on the databases of the first pass.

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
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 or more | slice +37.5 ps; scheduler -20.8 ps (26 endpoints); top met; flat -20.8 ps (42 endpoints) | slice-13; scheduler-6, rob_top-6; `make measure-timing` (measure-1) |
| Hold at SS and FF, 5 ps uncertainty | slack 0 or more | slice -0.4 ps at TT on 1 scan link, +0.3 ps at FF; scheduler +2.7 ps; top -0.8 ps at FF (1 endpoint); flat -10.6 ps at SS, -8.0 ps at FF | same |
| Insertion delay, block clock pin to every sink | 600 ps at most | flat 464.0 / 505.6 / 559.9 ps (min / mean / max) | `make measure-timing` |
| Skew | 100 ps at most (plan: 90) | flat 95.9 ps; slice 54.2 ps, scheduler 50.6 ps alone | measure-1; slice-13, scheduler-6 |
| Partition pins, top's tree | about 250 ps, within 15 ps | 243.6 to 256.4 ps, spread 12.8 ps | `make measure-timing` |
| Max transition, signal and clock | 150 ps and 80 ps | slice met, clock pins 36.8 ps (TT); scheduler: 3 pins at 154 ps; top: clock pins 91 ps at TT (limit 60) on one leaf | slice-13, scheduler-6, rob_top-6 |
| Static IR drop | 3% per rail, 1.5% each level | slice 1.00% (7.0 mV); top 2.05% (VDD) at the slice pins; scheduler not run (locked limits) | slice-13, rob_top-6 |
| Egress throughput | 870 Gb/s | 4.00 beats per cycle, 870.7 Gb/s | bench run `test=workload` |
| Grant rate, bursts and one port | one per cycle | 1.00 in all three patterns | bench run `test=burst` |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `test=workload` |
| SLVT share | 35% of cells | slice 24.6%, scheduler 20.1%, top 25.0% | `make measure-cells` |
| Hold buffers | under 10% of cell area | slice 8.25%, scheduler 2.16% | `make measure-cells` |
| Utilization | 54% slice, 52% scheduler | slice 52.6%, scheduler 51.2% | `make measure-cells` |
| Channels between partitions | 12 um at most | 6.048 to 6.102 um | `make measure-channels` |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| Routing, DRC, LVS | clean | slice clean; top routing and LVS clean, DRC 36,392 V6 spacing markers in the grid's via stacks; scheduler 43 routing violations, 4 shorts | slice-13, rob_top-6, scheduler-6 |
| Coverage | 90% of lines and branches | 100% and 100% on every level | CI bench run |
| Scan shift through every chain | every chain delivers | slice 8 x 428, scheduler 502 and 503, top 2,418 to 2,805 flops, all pass on the routed databases | `make scan-sim` |

## Closed and open

Closed:

- Specification, interface and review table, with every finding and its
  cover; the reference model and a twelve-run self-checking testbench,
  written from the specification, that pass on the RTL (about 11 s in
  Verilator).
- Coverage and mutants in CI on every level: coverage 100% of lines and
  branches with one exclusion; mutants scheduler 30 of 30 and 20 of 20,
  slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20.
- The four-state check in Icarus on RTL (in CI) and on synthesized
  netlists; the scan shift simulation of every chain of every level on
  the routed databases.
- RTL frozen, outlines fixed at about 2.7 to 1.
- Clock tree step with the partition window, macro clock buffers, padding
  and repair on the built tree; the top's trunk to the partition pins
  within 12.8 ps of each other, flat.
- Every level routed, streamed and signed off whole once (the top in 47
  minutes at 8 jobs). The top's crossing entries were added after its
  whole run; `--only crossings,equiv,rtl` then passed crossings (out folder
  `build/signoff/rob_top.cross`).
- The ECO stage (`scripts/eco_stage.sh`, `make -C flow eco-LEVEL`, and
  the last step of `make final-LEVEL`): on the routed partition it
  extracts the wires, splits clock nets with slow edges, repairs setup,
  hold and slew, places only the new and resized cells, routes the block
  again and writes the final report and GDS (run slice-11).
- `rob_slice` hold at SS and FF, clock slew and signal slew (runs
  slice-11 to slice-13).

Open (`signoff/pending` and the run records give figures and causes):

- `rob_slice`: hold at the typical corner, -0.4 ps on one scan link; the
  ECO stage repairs hold at SS and FF only (run slice-13).
- `rob_scheduler`: its rebuild with cell padding and a setup margin (run
  scheduler-7) is not routed yet. Its sign-off figures are those of run
  scheduler-6: routing did not converge in the pending map (43
  violations, 4 shorts) and setup missed by 20.8 ps.
- `rob_top`: the grid's cut pitch, the denser straps on M7 to M9, the
  clock leaf split and the wider margins are committed but not yet run to
  sign-off (run rob_top-7 is a trial on the scheduler's tree views). Its
  figures are those of run rob_top-6: DRC 36,392 V6 spacing markers in the
  grid's via stacks; IR drop 2.05% at the slice pins against 1.5%; one long
  clock leaf (91 ps at TT against 60 ps); the layout was placed on the
  partitions' tree-database LEFs; the scan links into the partitions'
  `scan_in` pins are compared as functional macro inputs (a 'tool:' row);
  hold at FF on one endpoint (-0.8 ps). The top is to be rebuilt on the
  final views of both partitions.
- Flat timing and clock window (run measure-1, first-pass databases):
  setup -20.8 ps and hold -10.6 ps flat, skew 95.9 ps against the plan's
  90 ps, the latest sink 559.9 ps against 555 ps, and partition sinks from
  219.5 ps against the 230 ps window.
- The locked limits of `rob_scheduler` give a power for a 256x128 macro it
  does not contain, which stops its power and IR checks.
- The B0 ECO.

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
| `make test` | CI: lock; design, bench, coverage and mutants of every level; the flow of `rob_slice` through global placement with its checks; the floorplan check; the early sign-off checks of every level; the four-state check on RTL |
| `make model` | the Murphi models (outside CI) |
| `make place-LEVEL` | ORFS through detailed placement of one level |
| `make final-LEVEL` | a partition from RTL to GDS (`rob_slice`, `rob_scheduler`), ending with the ECO stage; stages rerun when their inputs' content changes |
| `make -C flow eco-LEVEL` | the ECO stage alone on a routed partition; its results replace `6_final.*`, the route stage's are kept as `6_final_pre_eco.*` |
| `make top` | the partitions' views, one corner a session, then `rob_top` from RTL to GDS |
| `make signoff-LEVEL` | `signoff run` whole on one level, into `build/signoff/LEVEL.full` |
| `make handoff` | GDS, netlist, SPEF and SDC of every level, LEF and Liberty of the partitions, into `build/handoff` |
| `make scan-sim LEVEL=...`, `make xcheck` | scan shift simulation of a level's routed database; four-state check on RTL |
| `make measure` | own measurements on the final databases (flat timing, clock window, cell shares, channels, summed IR drop) |
