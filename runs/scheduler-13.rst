.. ===========================================================================
.. scheduler-13.rst : rob_scheduler A0 rebuilt from RTL with the present flow
.. ===========================================================================

=============================================================================
Run scheduler-13: rob_scheduler A0 from RTL to sign-off on a new machine
=============================================================================

1. What was run
===============

``make partition-rob_scheduler SCHEDULER_JOBS=8`` from an empty build
folder with the flow of commit d79e11a, from 11:21 to 13:50 (2 hours
29 minutes), beside the slice's (run slice-17, 6 threads). The figures
repeat runs scheduler-11 and scheduler-12 almost exactly:

.. list-table::
   :header-rows: 1

   * - Step
     - Runs scheduler-11 / scheduler-12
     - Run scheduler-13
   * - Global route
     - slack -18.7 ps, 48,661 cells, no overflow
     - the same
   * - Detailed route
     - 8 passes (15,342 to 0), 2 hours 29 minutes
     - the same 8 passes, 45 minutes
   * - ECO stage, first round
     - 165 cells; route 987, 533, 528, 0
     - 164 cells (no buffer removal); route 983, 532, 528, 7, 0
   * - Hold round
     - 30 cells, 60 nets; route 281, 238, 237, 0
     - 30 cells, 60 nets; route 272, 236, 0
   * - ECO stage time
     - 3 hours 43 minutes
     - about 63 minutes

The machine is faster than the earlier one: the same route at 8 threads
took under a third of the time.

2. Result
=========

The whole sign-off (``signoff run signoff/rob_scheduler.toml -j 8``,
6 minutes) gave **SIGNOFF PASS**, 29 checks passed: setup +7.5 ps at SS,
hold +8.2 / +5.4 / +3.2 ps at SS / TT / FF, skew 54.0 ps, clock slew
19.9 ps at TT, port skew 36.2 ps, IR drop 0.874%, power 23.2 mW, 48,851
placed cells. ``make measure-cells``: utilization 51.85%, SLVT 20.95% of
cells, hold buffers 2.58% of cell area. ``clock_net_slew.tcl``: 0 of 4,960
clock-net load pins over 80 ps, worst 67.7 ps.

3. Not checked
==============

The scan shift simulation and the four-state check on the gate netlist
were not run on this database; flat timing needs the top.
