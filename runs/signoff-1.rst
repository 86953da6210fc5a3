.. ===========================================================================
.. signoff-1.rst : make signoff from an empty build folder
.. ===========================================================================

=============================================================================
Run signoff-1: make signoff from an empty build folder
=============================================================================

1. What was run
===============

``make signoff`` from 16:23 with an empty build folder, on commit 272c927
(the step graph: the slice on 6 threads beside the scheduler on 8, the
slice's B0 on the slice's cores, the top on 8 beside the scheduler's B0
on 7, then the own checks, the top's B0 and the B0 checks). Later commits
changed files that steps read after they were committed, each before the
step that reads it began:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - First step that read it
   * - b080606, 2a2a027
     - B0 stage: last rounds (section 4)
     - slice B0 (second try, by hand), scheduler B0
   * - a2117cd, 2aef9f8
     - top tree step: synchronizers not lifted, partition trunk
     - top
   * - bc03677
     - scheduler range check, netlist at 8 queues byte-identical
     - scheduler sign-off (its rtl and bench checks)
   * - 17ec16f
     - bench ``credit_starve`` sized from the queue count, stimulus at 8
       unchanged
     - scheduler sign-off (its bench check)

The runs are named slice-18, scheduler-14, rob_top-16, slice-b0-13,
scheduler-b0-1 and rob_top-b0-1.

2. Partitions
=============

Both partitions reproduced runs slice-17 and scheduler-13 exactly: every
line of their ECO stages and every sign-off figure are the same (setup
+25.2 and +7.5 ps at SS, hold +5.4 and +3.2 ps at FF, skew 63.4 and
54.0 ps, IR drop 0.996% and 0.874%, 20,536 and 48,851 placed cells).

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Minutes
   * - ``partition-rob_slice`` (route, ECO, sign-off; 6 threads)
     - SIGNOFF PASS
     - 85
   * - ``partition-rob_scheduler`` (8 threads)
     - SIGNOFF PASS
     - 186

The scheduler took 37 minutes longer than run scheduler-13 (149). From
18:45 the slice's B0 ran again by hand beside it (section 4), and two
single-thread bench jobs ran at low priority, so the machine carried 15
to 21 threads. The scheduler's hold round routed in 272, 237, 236, 0
markers (272, 236, 0 in run scheduler-13).

3. Slice B0 (run slice-b0-13)
=============================

First try, in the step graph on commit b080606, with the last round's
slew repair aimed at 80 ps instead of 90 ps (run slice-b0-12 had left 7
pins at up to 105.7 ps):

.. code-block:: text

   [INFO FLW-0985] ECO touch-up round: 23 slew misses, setup missed, hold met
   [INFO RSZ-0034] Found 515 slew violations.
   [INFO RSZ-0039] Resized 196 instances.
   [INFO RSZ-0038] Inserted 551 buffers in 321 nets.
   [INFO FLW-0987] ECO touch-up round: 693 cells new or changed, 1139 nets routed again

With the two earlier rounds' 377 or so cells this came to about 1,070 of
20,536 A0 instances, past the 5% that B0 may touch, so the step was
stopped in that round's route (it records as FAIL in the step log).

Second try, by hand (``make b0-rob_slice SLICE_JOBS=6`` at nice 5, commit
2a2a027): up to three last rounds at 90 ps, each on the extraction that
the round before it wrote:

.. list-table::
   :header-rows: 1

   * - Round
     - Read on its input (ECO session's extraction)
     - Changed
   * - last 1
     - setup -0.5 ps, 23 slew misses
     - 135 cells, 227 nets
   * - last 2
     - setup +2.7 ps, 7 slew misses
     - 8 cells, 13 nets
   * - last 3
     - setup +2.7 ps, 7 slew misses
     - 5 cells, 8 nets

Sign-off (whole): SIGNOFF OPEN on electrical only, 9 signal pins over
100 ps at SS, worst ``u_cell_writer/wire9344/A`` 113.2 ps; setup +23.3 ps,
hold +11.8 / +7.0 / +3.1 ps at SS / TT / FF, IR drop 0.986%, 21,024 placed
cells, 29 checks passed. ``make touched``: 525 of 20,536 A0 instances
(488 added, 37 resized), 2.56%, PASS.

The rounds did not converge: each reads slew from the ECO session's own
extraction, which reads setup about 20 ps worse than sign-off's on the
same layout, so the rounds repair misses that sign-off does not see and
leave some that it does. The B0 stage's default is back to one last round
(commit of this record); the best figure stays run slice-b0-12's 7 pins at
105.7 ps. Next lead: last rounds on an extraction made as sign-off makes
it.

4. Top (run rob_top-16)
=======================

``top`` (views one corner a session, synthesis to route, ECO stage; 8
threads) took 106 minutes beside the scheduler's B0. The tree step put
the partition pins at 265.8 to 271.5 ps on its estimate (3 pad buffers at
the trunk root, 11 chain pads) and lifted early registers with 12
buffers in four rounds, the last still finding one leaf net. Detailed
route: 7 passes, 10,760 to 0. ECO stage:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 51.2 ps, hold 6.2 ps
   [INFO FLW-0983] ECO: 9 clock buffers added, 10 outputs without timing arcs buffered, 29 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup 12.3 ps, hold -16.8 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0987] ECO touch-up round: 1 cells new or changed, 2 nets routed again

The hold round's incremental route ended at 0 markers in four passes, so
the full-route fallback was not needed.

Sign-off (``signoff run signoff/rob_top.toml -j 8``, 30 minutes, 18 of
them drc): SIGNOFF FAIL, 24 groups passed. Setup +19.6 ps at SS, hold
+4.5 / +5.0 / -0.8 ps at SS / TT / FF, IR drop 1.15%, 30,366 placed cells;
drc passes all items. Further, routing, LVS, parasitics, electrical (slew at every corner
and mode), IR drop, power, macros, equiv, rtl, bench, gate simulation,
crossings, corners, sdc, constrained and exceptions pass, apart from the
pending rows that no longer match a failure (P14, P15), which are now
removed. Misses:

.. code-block:: text

   fail hold/func/FF: -0.000841 ns (at least 0), cell_data[382] to u_crossbar/g_group[1].beat_data[126]$_DFF_P_/D; 3 of 5480 endpoints miss
   fail port_skew/func/SS/core_clk: 0.062087 ns (at most 0.0588), u_crossbar/group_valid[2]$_DFF_P_/CLK at 0.4375, mean 0.4996; 4 of 1206 port registers over

``clock_net_slew.tcl`` on the final database: 2,367 clock-net load pins,
worst 69.4 ps, 0 over 80 ps (run rob_top-13: 7 over, worst 119.0 ps).

5. Flat timing
==============

``scripts/measure/flat_timing.tcl`` in func mode at SS and FF, by hand
with 2 threads beside the sign-off, then the step graph's ``measure``
step (8 minutes, all six sessions and the other measurements), which
gave the same figures:

.. code-block:: text

   PASS func/SS   setup WNS 10.6 ps, TNS 0.0 ps, 0 endpoints failing (limit 0)
   PASS func/SS   hold WNS 6.3 ps, 0 endpoints failing (limit 0)
   FAIL func/FF   hold WNS -3.1 ps, 2 endpoints failing (limit 0)
   FAIL func/SS   flat core_clk to every sink: 19391 sinks, latency 440.4 / 541.1 / 589.3 ps (min / mean / max), skew 148.9 ps
   FAIL func/SS   top's own sinks: 1641 sinks, latency 440.4 / 534.0 / 568.5 ps, window 465 to 555 ps
   FAIL func/SS   u_slice0 from its pin (pin at 283.3 ps): 3432 sinks, latency 219.2 / 257.6 / 300.0 ps, window 230 to 290 ps
   FAIL func/SS   partition pins: 272.1 to 289.3 ps, spread 17.2 ps (target about 250, spread at most 15)

Slew passes in the top and every partition copy at both corners. The
reset synchronizer's flat setup miss of run measure-3 (-4.7 ps) is gone.
The FF hold miss was first read here as the ring node's status capture;
that was the first path of the report's max-delay group, not a hold
path. Read again in run signoff-2 (``build/measure/timing_func_ff_paths.rpt``
of this run): the two failing endpoints are the slices' grant inputs,
``band_gnt_slot[16]`` to ``u_slice2/grant_slot[2]`` (-3.1 ps) and
``band_gnt_slot[23]`` to ``u_slice3/grant_slot[2]`` (-1.7 ps), which the
top's sign-off reads through the slice view at +10.4 ps (see run
signoff-2, section 2). The ``measure``
step: hold +7.5 / +10.7 ps at TT (func / shift), shift setup +78.0 ps,
-3.1 ps at FF in shift too; SLVT, hold buffers, utilization, channels and
summed IR (1.664% VDD, 2.147% VSS) pass. Scan shift and the four-state
check on gates had not finished at landing.

6. Not finished at landing
==========================

Scan shift, the scheduler's B0 (in its hold round's full route:
its first full route left 1,193 slew misses and setup -20.1 ps on the
ECO's extraction, 1,578 cells new or changed by then) and every step
after them. The run's total duration is therefore not known.
