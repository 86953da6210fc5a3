.. ===========================================================================
.. scheduler-6.rst : rob_scheduler on its final outline, tree to route
.. ===========================================================================

======================================================
Run scheduler-6: rob_scheduler, clock tree to route
======================================================

1. What was run
===============

rob_scheduler on its outline of 110.16 x 123.66 um was taken through
placement, the tree step, global route and detailed route with ``make -C
flow final-rob_scheduler`` (6 and then 7 threads). The tree step was run
three times on the same placement, as the step itself was fixed (runs
slice-8 and slice-9): the same tree each time.

2. Results
==========

The following table gives the figures per stage (SS, the flow's own
parasitic estimates).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree, 4,018 registers
     - 242.9 / 267.4 / 283.5 ps, inside the window
   * - Macro clock pins
     - 276.4 to 284.8 ps
   * - Setup after the tree's repair
     - the worst endpoints were clock gate enables of the pending map and
       the request counters (``u_row_gate.u_icg/ENA``), which see their
       clock before the flops do
   * - Global route
     - no overflow, M2 at 56.8% and M3 at 56.3%
   * - Setup after global route repair
     - -1.3 ps on 2 endpoints (``u_pending_map/g_port[1].g_row[17]``)
   * - Cells after the tree (``4_cts``)
     - utilization 51.0%, SLVT 19.5%, hold buffers 2.1% of cell area

3. Detailed route
=================

Detailed route did not converge: 90, 50, 43 and then 43 violations again
in its 4th to 8th iterations, at about 6 minutes each, with the stock
limit of 64 iterations. The run was stopped there, and detailed route was
started again with ``DETAILED_ROUTE_END_ITERATION=6`` on the command line,
to give the top a scheduler layout in this pass. The remaining violations
are to be read in its sign-off run. M2 and M3 at 56% after global route
point at the scheduler's density (52% target on the logic area) as the
cause; the outline or the placement density are the levers.
