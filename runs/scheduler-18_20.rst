.. ===========================================================================
.. scheduler-18_20.rst : rob_scheduler on the early-refill RTL
.. ===========================================================================

=============================================================================
Runs scheduler-18 to scheduler-20: rob_scheduler on the early-refill RTL
=============================================================================

1. Runs
=======

Run scheduler-18 is ``make -C flow final-rob_scheduler NUM_CORES=8`` on
commit 9df723d (RTL) from an empty build folder, from 15:24, with the ECO
stage of commit e6653f9. Its ECO stage started at 20:14 and stopped with
the session at about 20:24. The same command restarted it at 21:01 on
commit 189ca47 (the stages before it were kept, their inputs' content
unchanged), and it ended at about 00:07.

After the ECO stage, 16 clock-gate enables read below zero (section 3).
Commit 7bb25a5 added the gate swap stage, and the same command ran it on
the ECO stage's results (00:23 to 00:33).

Run scheduler-19 is ``make signoff-rob_scheduler JOBS=7`` on commit
7bb25a5 (00:37 to 01:02, beside the top's views and ECO stage): SIGNOFF
FAIL on two slew pins (section 4).

Run scheduler-20 is the same flow command on commits e034f9e to 3263dda,
whose swap stage also mends slew misses left on the extracted wires. Its
first try stopped on RSZ-3003 (the resizer's ``insert_buffer`` on a
driver inside a hierarchical module), its second on ODB-0372 (the carry
net's dont_touch). The third, from 01:35, gave the same 29 swaps, put a
``BUFx4_ASAP7_75t_SL`` at the half adder to drive the net's one load and
routed the two changed nets again; its route stood at 210 markers after
the first pass at 02:25, when this record was written. Its sign-off has
not run.

2. Layout
=========

The following table gives the figures from the flow's logs and the ECO
stage's messages (SS, extracted parasitics from the detailed route on).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figure
   * - Synthesis
     - 44,676 cells (sign-off's count)
   * - Global route (flow's report, estimated parasitics)
     - setup +1.8 ps after repair, no overflow, 27 minutes
   * - Detailed route
     - 8 passes (18,967, 3,323, 2,710, 92, 8, 5, 5 and 0 markers),
       2 hours 55 minutes, 20.5 GB
   * - ECO stage, first round (``FLW-0980``)
     - before: setup -20.5 ps, hold -0.5 ps; after repair: -18.6 /
       +8.1 ps; 148 cells new, moved or resized, 6 clock buffers, 328
       nets routed again (1,339, 578, 555, 1 and 0 markers); routed:
       setup -17.1 ps, hold +1.5 ps
   * - ECO stage, hold round
     - 14 slew pins, 3 cells new or changed, 6 nets routed again (249,
       231, 231 and 0 markers, 1 hour 17 minutes of route)
   * - Gate swap (scheduler-18, commit 7bb25a5)
     - before: setup +1.4 ps, hold +3.8 ps on the final report's
       extraction; 29 data cells to SLVT in four rounds; after: setup
       +5.6 ps, hold +3.8 ps

3. Clock-gate enables
=====================

``repair_timing`` of the ECO's first round ended at +5.1 ps on its
register endpoints, while the whole block read -18.6 ps. The misses were
the enables of the refill-entry clock gates of both request counters
(``g_port[p].u_request_counter/g_entry[e].u_entry_gate.u_icg/ENA``),
-12.8 to -17.1 ps at SS on the ECO's extraction. The worst path runs
from ``stage_queue[1]`` through the pending map's row selection (a
broadcast buffer with 16 loads and 31.3 fF, then 92 ps to the next
buffer) and the request counter's posting condition into the gate
enable: 962 ps of data, and the gate's clock 132 ps earlier than the
launching register's with 63.4 ps of gating setup. The resizer leaves
clock-gate checks out of its endpoints, so no repair touched them.

The swap of ``flow/eco/gate_swap.tcl`` gives the LVT and RVT cells on the
worst path to each such enable the SLVT master of the same footprint.
On the first round's database and extraction it took -17.1 ps to +5.6
ps with 26 cells and hold unchanged (scratch trial, 13 minutes at 2
threads); in the stage, on the final database, 29 cells.

4. Sign-off scheduler-19
========================

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 272 s
         fail slew/func/SS: 2 pins over; worst u_pending_map/_17881_/A 0.1801 ns (at most 0.15), u_pending_map/_27315_/CON 0.1795 ns (at most 0.15)
         fail slew/shift/SS: 2 pins over; worst u_pending_map/_17881_/A 0.1801 ns (at most 0.15), u_pending_map/_27315_/CON 0.1795 ns (at most 0.15)
   PASS  slack        36 of 36 items passed, 280 s
   PASS  routing      6 of 6 items passed, 1049 s
   PASS  coverage     4 of 4 items passed, 1294 s
   PASS  bench        15 of 15 items passed, 1337 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  power        3 of 3 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1465 s
   SIGNOFF FAIL rob_scheduler (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +5.6 ps at SS; hold +23.7 / +12.5 / +3.8 ps at SS /
TT / FF in both modes; clock skew 71.7 ps, port skew 37.1 ps, clock slew
23.0 ps; IR drop 0.874%; 7,111.7 um2 of cells, 25.2 mW, 20,498 timed
endpoints; coverage 100% of 390 lines and 111 branches; mutants 30 of 30
and 20 of 20.

The slow net is ``u_pending_map/_04200_``: a half adder's carry output
(``HAxp5``, LVT, the only size of the cell) into one inverter 24 um away.
The ECO's database read the same before the swap (scratch session on
``6_final_eco.odb``), so the ECO left it: ``repair_design`` estimates
the nets that it visits from placement. The half adder's SLVT master
reads 155.9 ps there (scratch trial), still over.

5. Own measurements on scheduler-18's database
==============================================

``scripts/measure/cell_shares.tcl`` on the gate swap's ``6_final.odb``
(run alone, build/measure-sched18):

.. code-block:: text

   FAIL rob_scheduler  utilization 57.07 % (cells and taps 7168.6 um2 over core 13122.0 less macros 561.8 um2; fill 5151.6 um2 left out), target 52.0 +/- 1.0
   PASS rob_scheduler  SLVT 11291 of 53585 cells, 21.07 % (limit 35.0 %); 19.42 % of cell area
   PASS rob_scheduler  hold buffers 1657, 164.9 um2, 2.32 % of cell area (limit under 10.0 %), masters BUFx2_ASAP7_75t_R 143 BUFx2_ASAP7_75t_SL 1 BUFx3_ASAP7_75t_R 1 BUFx4_ASAP7_75t_SL 1 HB4xp67_ASAP7_75t_R 1511

The utilization misses the plan's 52% by 5 points, since the outline was
sized for the RTL before the mends (cell area 7,111.7 um2 against
6,457.19 um2 at scheduler-15). The outline may not grow, and run
place-area-1 looks for the area.

The picture ``runs/rob_scheduler_routed.png`` is the flow's final image of
the gate swap's database (``final_all``), scaled down.

6. Run scheduler-21: the slew mend routed and signed off
========================================================

Run scheduler-20 stopped with its session in the incremental route.
``make -C flow final-rob_scheduler NUM_CORES=8`` on eec63f0 (03:34 to
05:18) ran the gate swap stage again from the ECO stage's database: the
same 29 cells to SLVT, the same ``BUFx4_ASAP7_75t_SL`` at
``u_pending_map/_27315_``, and a route of 210, 187, 187, 2 and 0 markers
in 1 hour 29 minutes (23.3 GB at its peak), beside placement trials and
simulations.

``make signoff-rob_scheduler JOBS=7`` on eec63f0 failed electrical only,
and only on the two pending rows:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 218 s
           fail pending/slew/func/SS: nothing fails under the pending row rob_scheduler:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row rob_scheduler:electrical:slew/shift/SS: remove the row

With the rows removed (commit 390ab27) the same command gave **SIGNOFF
PASS**, 28 checks passed, in 19 minutes. The following table gives its
figures beside scheduler-19's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - scheduler-19
     - scheduler-21
   * - Slew at SS
     - 2 pins over 150 ps (180.1 ps)
     - none over
   * - Setup at SS
     - +5.6 ps
     - +5.6 ps
   * - Hold at SS / TT / FF
     - +23.7 / +12.5 / +3.8 ps
     - +23.8 / +12.5 / +3.8 ps
   * - Clock skew, port skew, clock slew
     - 71.7, 37.1, 23.0 ps
     - 71.6, 37.0, 23.0 ps
   * - IR drop, power
     - 0.874%, 25.2 mW
     - 0.874%, 25.2 mW
   * - Cells, cell area
     - 7,111.7 um2
     - 53,586 placed, 7,111.8 um2

This layout is of the RTL before the spill queue (9df723d). The present
RTL is laid out in run scheduler-22.
