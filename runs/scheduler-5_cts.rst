.. ===========================================================================
.. scheduler-5_cts.rst : first clock tree of rob_scheduler
.. ===========================================================================

==============================================
Run scheduler-5: rob_scheduler clock tree (stopped)
==============================================

1. What was run
===============

rob_scheduler was placed again on a narrower outline (die 116.64 x
116.10 um, from 124.74, for 52% utilization at the final database) and
taken through the clock tree with ``make -C flow grt-rob_scheduler`` at 6
threads.

2. Results
==========

The tree window at SS, placement parasitics: 4,018 registers, min 250.0,
mean 276.9, max 291.3 ps, so 1.3 ps over the 290 ps limit. After the SDC
was sourced again, setup repair started at -55.0 ps and reached -7.5 ps
(TNS -11.3 ns) before hold repair, which found 1,597 failing endpoints and
was at 1,027 buffers with -4.0 ps left on one scan input
(``u_slot_allocator/free_bits[1][82]``, pin SI) when the run was stopped.

3. Why it was stopped
=====================

The slice had to grow in height (run slice-5), and every partition keeps
one height so that the top's row is even. The scheduler was therefore
given the same height, 123.66 um, at 110.16 um wide, and rerun from
synthesis (run scheduler-6).
