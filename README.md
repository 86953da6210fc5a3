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

Not signed off. This is the first full pass from RTL to GDS. `rob_slice`
is routed, streamed and signed off whole (run slice-10), with its misses in
`signoff/pending`. `rob_top` is routed (run rob_top-6) and its layout and
timing groups have run. `rob_scheduler` is in detailed route again (run
scheduler-6), after the stock route stalled at 43 violations. The figures
below come from the runs named in the table, on the RTL of commit 0d752ff
and the flow of commit 3c7a099, with the later flow changes that the run
records name.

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

The following table gives each target against its measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty, routed | setup slack 0 or more | slice +85.3 ps; top -22.9 ps (18 endpoints into `u_slice0/in_data`) | slice-10, rob_top-6 |
| Hold at FF and SS, 5 ps uncertainty | slack 0 or more | slice -4.9 ps at FF (5 endpoints); top -24.9 ps at FF (34 endpoints) | slice-10, rob_top-6 |
| Insertion delay from the block's clock pin | 600 ps at most | slice 262 ps (sign-off); top: own flops 481 to 553 ps, partition pins 264 to 271 ps (tree step, SS, placement parasitics) | slice-10, rob_top-6 |
| Skew | 100 ps at most | slice 58.6 ps (sign-off) | slice-10 |
| Max transition, signal and clock | 150 ps and 80 ps | slice: clock pins 157 ps at FF on one tree branch; top: 156 ps on `u_scheduler/core_rst_n` | slice-10, rob_top-6 |
| Static IR drop, per partition | 1.5% | slice 1.07% (7.5 mV) | slice-10 |
| Egress throughput | 870 Gb/s | 4.00 beats per cycle, 870.7 Gb/s | bench run `test=workload` |
| Grant rate, bursts and one port | one per cycle | 1.00 in all three patterns | bench run `test=burst` |
| Cell latency, last beat in to first beat out | 14 cycles | 10 cycles at most | bench run `test=workload` |
| SLVT share | 35% of cells | slice 24.6%; scheduler 19.5% after the tree | slice-10, scheduler-6 |
| Hold buffers | under 10% of cell area | slice 8.25%; scheduler 2.1% after the tree | slice-10, scheduler-6 |
| Utilization | 54% slice, 52% scheduler | slice 52.6% (final); scheduler 51.0% after the tree | slice-10, scheduler-6 |
| Channels between partitions | 12 um at most | 6.048 to 6.102 um | rob_top-6 floorplan |
| Die aspect ratio | about 2.7:1 | 2.68:1 | rob_top-6 |
| DRC (router), LVS | clean | slice: 0 and LVS pass at sign-off; top: 0 router violations | slice-10, rob_top-6 |
| Coverage | 90% of lines and branches | 100% and 100% on every level | CI bench run |
| Scan shift through every chain | every chain delivers | slice: 8 chains of 428 pass on the routed database | `make scan-sim`, slice-10 |

Utilization, SLVT and hold-buffer shares are measured by
`scripts/measure/cell_shares.tcl`. Flat timing across the hierarchy, the
flat clock window, channels and the summed IR drop need the routed
scheduler and have not run on final databases.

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
  netlists; the scan shift simulation of every chain, with its bad-input
  tests.
- RTL frozen, outlines fixed at about 2.7 to 1.
- Clock tree step with the partition window, macro clock buffers, padding
  and repair on the built tree; the top's trunk to the partition pins
  within 7 ps of each other.
- `rob_slice` routed, streamed and signed off whole; `rob_top` routed.

Open (the run records give figures and causes):

- `rob_scheduler`: detailed route did not converge (43 violations), and it
  has no sign-off run yet. Its density, M2 and M3 at 56% after global
  route, is the likely cause.
- `rob_slice` (`signoff/pending`): hold at FF on 5 endpoints (-4.9 ps) and
  one clock branch at 150 to 157 ps, both for an ECO on the routed
  database. Utilization 52.6% against 54%.
- `rob_top`: setup and hold at the partition boundaries after the final
  views replaced the ones it was repaired on; the layout was placed on the
  slice's tree-database LEF, which differs from the routed LEF in its
  obstructions; one long leaf at 91 ps (at most 60 ps at TT). The top is to
  be built again on the final views, then signed off whole.
- The partitions' clock window: the slice's ungated registers reach 306 ps
  against 290 ps (run slice-10).
- Flat timing, the flat clock window, the summed IR drop and the scan
  shift of the scheduler and the top, on final databases.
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
| `make final-LEVEL` | a partition from RTL to GDS (`rob_slice`, `rob_scheduler`); stages rerun when their inputs' content changes |
| `make top` | the partitions' views, one corner a session, then `rob_top` from RTL to GDS |
| `make signoff-LEVEL` | `signoff run` whole on one level, into `build/signoff/LEVEL.full` |
| `make handoff` | GDS, netlist, SPEF and SDC of every level, LEF and Liberty of the partitions, into `build/handoff` |
| `make scan-sim LEVEL=...`, `make xcheck` | scan shift simulation of a level's routed database; four-state check on RTL |
| `make measure` | own measurements on the final databases (flat timing, clock window, cell shares, channels, summed IR drop) |
