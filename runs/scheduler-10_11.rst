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

5. Detailed route: clean
========================

The route went on and ended with no violation after eight passes, the
first time a scheduler layout has routed clean, in 2 hours 29 minutes at
8 threads (7.0 cores in use on average, 19.4 GB at its peak), beside the
slice's B0 runs at 7 threads and a CI dry run:

.. code-block:: text

   pass 0 (optimization)       15,342 violations   25 min 10 s
   pass 1 (optimization)        2,570              46 min 01 s
   pass 2 (optimization)        2,039              38 min 59 s
   pass 3 (optimization)           43              22 min 25 s
   pass 4 (guides tiles)            4               4 min 13 s
   pass 5 (guides tiles)            3               1 min 13 s
   pass 6 (guides tiles)            3               0 min 00 s
   pass 7 (stubborn tiles)          0               5 min 49 s

Three passes took more than the 20 minutes a pass that marks a congested
route, so item 1 of the routing finding (review row P1) stays open for
its run time, though the layout routes. The build goes on by itself with
fill, the final report, GDS and the ECO stage (``make -C flow
final-rob_scheduler``), which had not ended when this record was written.

6. Sign-off of the route stage's layout (before its ECO)
========================================================

``signoff run signoff/rob_scheduler.toml --only layout,timing -j 6`` on
the route stage's ``6_final`` (before the ECO stage replaced it), beside
the ECO at 8 threads. SIGNOFF FAIL, 11 checks passed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - routing
     - 0 violations, 0 shorts, 0 opens of 49,510 signal nets; fails only
       on the pending row of run scheduler-6, now removed
   * - ir
     - 0.833% on VDD and 0.874% on VSS (limit 1.5%), at the request
       counter's regfile
   * - clocks
     - clock-pin slew 20.8 ps at TT (limit 60), port skew 30.3 ps at SS
       (limit 58.8)
   * - power, placement, grid, macros, parasitics, corners, exceptions,
       constrained, sdc
     - pass
   * - slack
     - setup -15.1 ps on 13 of 8,408 endpoints at SS (``stage_queue[1]``
       to the request counters' entry clock gate enables); hold -1.7 ps
       on 4 endpoints at FF
   * - electrical
     - 4 pins over 150 ps at SS in the pending map (worst 174.5 ps); the
       register tree's leaf buffer inputs at 150.1 ps at TT and up to
       158.8 ps at FF (clock nets, over the specification's 80 ps)

DRC, LVS, equivalence and the rest were not run. The ECO stage is to
repair setup, hold and slew on this layout.

The cell shares of the same database (``scripts/measure/cell_shares.tcl``):

.. code-block:: text

   PASS rob_scheduler  utilization 51.65 % (cells and taps 6487.5 um2 over core 13122.0 less macros 561.8 um2; fill 5832.7 um2 left out), target 52.0 +/- 1.0
   PASS rob_scheduler  SLVT 10232 of 48661 cells, 21.03 % (limit 35.0 %); 20.69 % of cell area
   PASS rob_scheduler  hold buffers 1501, 149.5 um2, 2.32 % of cell area (limit under 10.0 %), masters BUFx2_ASAP7_75t_R 127 BUFx4_ASAP7_75t_R 1 HB4xp67_ASAP7_75t_R 1373
