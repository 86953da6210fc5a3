.. ===========================================================================
.. scheduler-16_17.rst : rob_scheduler on the mended RTL
.. ===========================================================================

=============================================================================
Runs scheduler-16 and scheduler-17: rob_scheduler on the mended RTL
=============================================================================

1. Runs
=======

Run scheduler-16 (``make -C flow final-rob_scheduler NUM_CORES=8`` from
21:33 on commit b53844e, empty build folder) reached detailed route. It
was stopped there, because the testbench's one-port mixed-row load gave
0.9757 to 0.9820 grants per cycle on that RTL (run bench-rates-1): in a
row kept flagged by a deep flow, every grant of a shallow neighbour posted
a refill that read an empty field. Commit fb59b4a keeps a map of nonzero
fields per macro row and posts on the flow's own bit.

Run scheduler-17 is the same command on commit fb59b4a at 8 threads. It
ran synthesis to global route from 23:24, beside the slice's ECO stage
and sign-off. Its first detailed route stopped at the end of a session in
the third optimization pass. The same command restarted the route from
the saved global-route database at 02:53 the next day (the stages before
it were kept, since their inputs' content had not changed), and went on
through the ECO stage at 8 threads, beside a trial placement of the top
and the top's own run.

2. Layout
=========

The following table gives the figures of run scheduler-17 from the flow's
logs and the ECO stage's messages (SS, extracted parasitics from the
detailed route on).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 44,012 cells, 6,069.65 um2 (the size limit is 60,000 cells;
       39,750 at RTL freeze)
   * - Placement
     - design area 6,496 um2, 50% utilization
   * - Global route (flow's report, estimated parasitics)
     - setup -8.2 ps, no overflow, 25 minutes 48 seconds
   * - Detailed route
     - 8 passes (18,453, 3,180, 2,608, 78, 5, 2, 2, 0 markers),
       1 hour 59 minutes, 20.0 GB
   * - ECO stage, first round (``FLW-0980``)
     - before: setup -2.1 ps, hold +0.9 ps; after repair: +0.3 / +8.0 ps;
       164 cells new, moved or resized, 8 clock buffers, 372 nets routed
       again (1,884, 597, 560, 6, 0 markers); routed: setup +5.3 ps,
       hold -7.2 ps
   * - ECO stage, hold round
     - 25 cells new or changed, 50 nets routed again (269, 225, 224, 2,
       0 markers)
   * - ECO stage duration
     - 2 hours 58 minutes (04:58 to 07:56), beside the top's flow and a
       CI dry run

The incremental hold-round route stood at 224 to 225 markers (M2 and M1
metal spacing) for two passes before it cleared in the next two. The
stage has no pass cap for the scheduler, so a route that stood still
would have run to the router's own limit before the fallback to a route
of every wire.

3. Sign-off
===========

``make signoff-rob_scheduler JOBS=8`` (07:58 to 08:19, commit 0104fa1,
beside a CI dry run and the top's ECO stage) gave **SIGNOFF PASS**, 28
checks passed. The following table compares it with the last sign-off
on the RTL before the mends (run scheduler-13).

.. list-table::
   :header-rows: 1

   * - Figure
     - scheduler-13 (earlier RTL)
     - scheduler-17
   * - Synthesized cells
     - 39,750
     - 44,010
   * - Placed cells
     - 48,851
     - 52,875 (7,030.97 um2 of cells)
   * - Setup at SS
     - +7.5 ps
     - +5.5 ps
   * - Hold at SS / TT / FF
     - +8.2 / +5.4 / +3.2 ps
     - +17.9 / +10.1 / +3.0 ps
   * - Clock skew, port skew, clock slew at TT
     - 54.0 ps, 36.2 ps, 19.9 ps
     - 44.8 ps, 22.7 ps, 21.1 ps
   * - IR drop, power
     - 0.874%, 23.2 mW
     - 0.874%, 25.1 mW
   * - Coverage (lines / branches), mutants caught (all / control)
     - not in the record
     - 100% / 100%; 100% / 100%

Lines from the sign-off log:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 310 s
   PASS  bench        15 of 15 items passed, 727 s
   PASS  drc          3 of 3 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1013 s
   SIGNOFF PASS rob_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. Not checked
==============

The utilization, SLVT share and hold-buffer share of ``make measure``,
the clock-net slew script, the scan shift simulation and the four-state
check on the gate netlist were not run on this database; flat timing
needs the top. Sign-off's own utilization figure is 58.3% of the core
with the macros, and its cell area is 8.9% above that of run
scheduler-15 (6,457.19 um2, the last sign-off on the earlier RTL), so the plan's
52% is likely missed; ``make measure`` gives the figure that counts.

The picture ``runs/rob_scheduler_routed.png`` is the flow's final image of
the ECO stage's database (``final_all``), scaled down.
