.. ===========================================================================
.. rob_top-23_24.rst : the top on the present partitions
.. ===========================================================================

=====================================================================
Runs rob_top-23 and rob_top-24: rob_top on the present partitions
=====================================================================

1. What was run
===============

``make top JOBS=8`` from an empty top build folder: the partitions' views
(``scripts/top_views.sh``, one corner a session) from the latest database
of each, then ``make -C flow top-final``. The slice's views came from its
route stage's ``6_final`` (run slice-25, before its ECO stage), the
scheduler's from its clock-tree database ``4_cts`` (run scheduler-24). The
top's stages before its ECO stage read only the views' interface (cells,
pins, arcs), which the later stages of a partition do not change
(``scripts/flow_stamp.py``); its ECO stage times on the views' content and
reruns when they change.

2. Figures
==========

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - 13 min 49 s at 8 threads
   * - Global route
     - no overflow (M2 27.3%, M3 10.6%), 512,872 um of wire, 34,849 nets;
       repair: setup -15.6 ps on ``rob_ready`` before, +3.4 ps after (1
       buffer); 109 hold buffers, hold +12.0 ps with the 12 ps margin
   * - Detailed route
     - 8,902 / 1,953 / 1,495 / 66 / 9 / 1 / 0 markers, 50 min 17 s, 17.8
       GB
   * - Clock window (tree stage, SS)
     - 1,653 top registers at 462.2 to 526.9 ps (mean 489.7 ps);
       partition clock pins 265.7 to 273.4 ps

The finish stage wrote ``6_final.odb``, its netlist and SPEF, and stopped
at the GDS merge, which needs the scheduler's final GDS. The ECO stage and
sign-off were not run.

3. Clock-path slew before the ECO stage
=======================================

``scripts/measure/clock_path_slew.tcl`` on the route stage's
``6_final.odb`` and SPEF, mode func, with the views above:

.. code-block:: text

     SS 185.07 ps  clkbuf_leaf_17_ring_clk/A
     SS 183.89 ps  clkbuf_leaf_2_ring_clk/A
   FAIL clock_path_slew rob_top func SS: 9 of 2577 clock-path pins over 80 ps, worst 185.07 ps at clkbuf_leaf_17_ring_clk/A
   FAIL clock_path_slew rob_top func FF: 9 of 2577 clock-path pins over 80 ps, worst 195.69 ps at clkbuf_leaf_17_ring_clk/A
   FAIL clock_path_slew rob_top func TT: 9 of 2577 clock-path pins over 80 ps, worst 187.62 ps at clkbuf_leaf_17_ring_clk/A

All nine are inputs of ``ring_clk`` leaf buffers. The ECO stage's clock
split (loads above 75 ps at SS and 57 ps at TT get a buffer of their own)
is the stage that takes such pins; in run rob_top-19 it split a
``ring_clk`` leaf net the same way. Whether it brings these under 80 ps
is open until the ECO stage runs.

The routed picture is ``runs/rob_top_routed.png``
(``flow/rob_top/save_routed_image.tcl``, supply nets hidden).

4. Run rob_top-24: from synthesis again, then the ECO stage
==========================================================

Once the scheduler's route stage had ended, its views were written again
from its ``6_final`` (before its ECO stage) and ``make -C flow top-final
NUM_CORES=8`` was started, to let the finish stage merge the GDS and the
ECO stage run. rob_top-23's finish stage had stopped before
``scripts/flow_stamp.py`` recorded the top's inputs, so the flow went by
dates, and the new view files reran the top from synthesis. The flow now
records the inputs also when ORFS stops (``flow/Makefile``, ``flow`` and
``top_flow``), since the stages that ended ran on them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route repair
     - setup -33.5 ps on ``rob_ready`` before, +4.0 ps after
   * - Detailed route
     - 8,837 / 2,041 / 1,522 / 58 / 4 / 4 / 0 markers, 39 min 42 s, 17.5 GB
   * - ECO stage, first round (views of slice-25 final and scheduler-24's
       route stage)
     - before: setup +25.9 ps, hold -6.7 ps; repairs to +25.9 / +8.1 ps;
       6 clock split buffers (``ring_clk`` nets ``clknet_1_0_0_ring_clk``
       and ``clknet_1_1_0_ring_clk`` and two nets below them), 10 buffers
       on partition outputs without a timing arc; every signal net routed
       again in its guides; after: setup +18.3 ps, hold +1.2 ps
   * - ECO hold round
     - routed, extracted: setup +17.4 ps, hold +1.2 ps; touch-up round
       for 1 slew miss (2 cells, 4 nets routed again); stage ended with
       every net wired
   * - Clock-path slew after the ECO stage (func mode, same views)
     - PASS at SS / FF / TT: 0 of 2,591 pins over 80 ps, worst 68.60 ps
       (``clkbuf_leaf_22_core_clk_regs/A``) / 68.47 / 65.88 ps; shift
       mode not run

The routed picture ``runs/rob_top_routed.png`` is of rob_top-24 before its
ECO stage. Sign-off was not run. The ECO stage runs again on the views of
the scheduler's final database (``make top``; the stage reruns on the
views' content), then ``make signoff-rob_top JOBS=8``.
