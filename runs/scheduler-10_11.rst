.. ===========================================================================
.. scheduler-10_11.rst : rob_scheduler placed at a lower target density
.. ===========================================================================

==============================================================
Runs scheduler-10 and scheduler-11: lower placement density
==============================================================

1. Why
======

Run scheduler-9 routed its first detailed-route pass to 18,526 violations,
most of them end-of-line keep-out on M2 at cell pins, with global route at
no overflow. Its global placement had raised the target density from 0.60
to 0.695 to fit the buffers that its timing-driven mode kept from its own
slew repair (3,736 and then 1,871), so the logic stood at about 70% in
places where the core's average is 52%. The placement settings now stand
in ``flow/rob_scheduler/place.mk``, which the content stamps count as an
input of placement (so a change there reruns placement, not synthesis).

A local density count (``scripts/measure/local_density.tcl``, 2.7 um bins
clear of the regfiles) gives the distribution of cell area and signal
pins per bin. On the slice's signed-off layout (run slice-15, detailed
route clean) it reads:

.. code-block:: text

   cell area share      median  0.702  p90  0.956  p99  1.108  max  1.266
   signal pins per um2  median 15.089  p90 19.479  p99 23.045  max 25.514

2. Run scheduler-10: timing-driven buffers discarded (stopped)
==============================================================

Target densities of 0.56 (base) and 0.52 (a side variant), with
``GPL_KEEP_OVERFLOW = 0`` so that global placement weighted nets by
timing without keeping its buffers. Placement's own slew repair then
inserted 11,111 buffers on 2,928 nets (+22.8% area) and repair_timing
started from -1,107.4 ps on 6,392 endpoints (-1,297.6 ps at 0.52), against
-106.5 ps on 47 endpoints in run scheduler-9. Both were stopped there. The
timing-driven buffers are kept again.

3. Run scheduler-11: target density 0.50, buffers kept
======================================================

Target 0.50 with the timing-driven buffers kept (base, 7 threads), beside
a control at scheduler-9's 0.60 (side variant, 4 threads), from the same
synthesis and floorplan. The control repeated scheduler-9's placement
line for line (3,736 and 1,871 buffers, targets 0.660 and 0.695), so
placement does not depend on the thread count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After global placement
     - target 0.50
     - control, 0.60
   * - Raised target density
     - 0.566, then 0.600
     - 0.660, then 0.695
   * - Cell area share per bin (median / p90 / p99 / max)
     - 0.496 / 0.644 / 0.756 / 0.874
     - 0.530 / 0.706 / 0.840 / 0.990
   * - Signal pins per um2 (median / p90 / p99 / max)
     - 13.9 / 18.5 / 22.6 / 25.1
     - 15.0 / 20.7 / 26.6 / 32.2
   * - Setup before placement's repair (SS)
     - -150.3 ps, 376 endpoints
     - -106.5 ps, 47 endpoints

At 0.50 the hottest bins fall to the slice's level (p99 22.6 against
23.0, largest 25.1 against 25.5); the control's are 15 to 26% over it.

4. Run scheduler-11: tree, global route and detailed route
==========================================================

The base build went on through the tree step and global route at 7
threads and into detailed route at 8 (``make -C flow
final-rob_scheduler``); the control stopped after global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - target 0.50
     - control, 0.60
   * - Tree, 4,018 registers (SS)
     - 250.3 / 272.0 / 305.7 ps
     - 245.7 / 272.7 / 299.6 ps
   * - Setup after the tree step's repair
     - +4.9 ps (51 minutes of repair)
     - +10.0 ps (32 minutes)
   * - Global route, no overflow in either
     - M2 68.9%, M3 67.6%, M4 48.9%, M5 41.4%, M6 28.1%; 510,329 um
     - M2 63.4%, M3 63.6%, M4 47.8%, M5 42.8%, M6 29.0%; 503,699 um
   * - Setup, global route's closing report (FLW-0009)
     - -18.7 ps
     - not reached (stopped in the repair)
   * - Pins per um2 per bin at global route (median / p90 / p99 / max)
     - 14.4 / 19.1 / 23.0 / 25.8
     -

Both trees end past the window's 290 ps (FLW-0947).

Detailed route's first pass at 8 threads beside the slice's B0 ECO at 7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15342.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    217      0    306      0     59      0
   EOL                  0    772      0     94      0    147      0     23      0      1
   Metal Spacing      130    280      0    647      0    315      0    214      0     26
   Recheck              3   1669      0   1285      0    545      0    145      0     21
   Short               27    507      9    156     16    344     34    277      5     59
   eolKeepOut           0   5832      0    337      0    702      0    135      0      3
   [INFO DRT-0267] cpu time = 03:10:42, elapsed time = 00:25:10, memory = 14756.56 (MB), peak = 16350.69 (MB)

Against run scheduler-9's first pass (18,526 violations, 6,267 of them
end-of-line keep-out on M2, 4 hours 50 minutes of CPU), the lower
density took 17% off the violations and a third off the CPU time, but the
M2 keep-out markers at the pins barely moved (-7%): they come from the
cells' own pin access rather than from how closely the cells stand.
