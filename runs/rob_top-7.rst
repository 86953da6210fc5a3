.. ===========================================================================
.. rob_top-7.rst : rob_top trial on the new grid (stopped in placement)
.. ===========================================================================

=======================================================
Run rob_top-7: rob_top trial on the new grid (stopped)
=======================================================

1. What was run
===============

``make -C flow top-grt TOP_VIEWS_DIR=build/flow/views_trial
TOP_VARIANT=trial NUM_CORES=6``, with the flow of commit fe77034: the
core grid's stacks from M2 to M7 with a cut pitch of 0.078 um, straps of
each net every 5.4 um on M7, M8 and M9 (from 10.8 um), the register leaves
split where their clock pins exceed ``TOP_CLOCK_SLEW`` (60 ps at the slow
corner), ``SLEW_MARGIN`` 35 and ``HOLD_SLACK_MARGIN`` 12. The views were
the slice's from its final database (run slice-11, first ECO round) and
the scheduler's from its tree database (run scheduler-7, ``4_cts``), each
written one corner a session.

2. Results
==========

Synthesis and the floorplan ran through; the grid step inserted the core
grid and the five partition grids with no error or warning of its own
(``2_4_floorplan_pdn.log`` holds only Liberty warnings). Design area
65,537 um2, 58% of the core with the partitions.

The run was paused in global placement to give the cores to the slice's
ECO and the scheduler's route, and stopped there at the end of the
session. The clock leaf split, the IR drop with the new straps, and the
V6 spacing in the stacks are therefore not measured yet: the top is to be
built on the final views of both partitions and signed off whole.
