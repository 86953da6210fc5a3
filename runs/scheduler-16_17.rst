.. ===========================================================================
.. scheduler-16_17.rst : rob_scheduler on the mended RTL (not finished)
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

Run scheduler-17 is the same command from 23:24 on commit fb59b4a, 8
threads, beside the slice's ECO and sign-off and the testbench jobs. At
landing it was in detailed route (third optimization pass at 01:48, 3,040
violations after the second). Its ECO stage and sign-off have not run.

2. Figures so far
=================

The following table gives what the run's logs show up to global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 44,012 cells, 6,069.65 um2 (the size limit is 60,000 cells)
   * - Placement
     - design area 6,496 um2, 50% utilization
   * - Global route (flow's report, SS, estimated parasitics)
     - setup slack -8.2 ps on 15,615 endpoints, no overflow
   * - Global route duration
     - 25 minutes 48 seconds, 2.8 GB

The flow's setup figure at global route is before the ECO stage, which
repairs setup, hold and slew on the extracted route. On the earlier RTL
run scheduler-13 read -18.7 ps at global route and signed off at +7.5 ps.
Nothing here shows whether the present RTL closes timing.
