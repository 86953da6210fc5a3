.. ===========================================================================
.. place-area-1.rst : scheduler cell area from placement to the final layout
.. ===========================================================================

=====================================================================
Run place-area-1: where the scheduler's utilization goes
=====================================================================

1. Question
===========

The scheduler's outline is fixed (die 110.16 um by 123.66 um, core less
macros 12,560.2 um2), and its utilization target is 52% (cells, taps and
the clock tree over the core less the macros, at the final database). Run
scheduler-18 ended at 57.07%. These runs find where the area comes from
and test the placement settings that decide most of it, on the RTL of
commit c76b2f6 (spill queue), synthesized once and copied into each
variant.

2. Scheduler-18, placement to final
===================================

``scripts/measure/cell_shares.tcl``'s rule (cells and taps over the core
less the macros), read from scheduler-18's databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Cell and tap area
     - Utilization
   * - ``3_place.odb``
     - 6,661.5 um2
     - 53.04%
   * - ``6_final.odb`` (after the ECO stage)
     - 7,168.6 um2
     - 57.07%

The final database holds 1,780.3 um2 of scan flops (4,884 ``SDFH``), 1,008
um2 of buffers that global placement's timing-driven mode inserted and
kept (names ``placeN``: 6,050 ``BUFx2``, 1,830 ``BUFx6f``, 1,347
``BUFx3``, 789 ``BUFx5`` and others), 264.6 um2 of clock buffers, all
``BUFx24``, and 154.2 um2 of hold buffers (1,511 ``HB4``). The placement
buffers hang off thousands of nets of about 0.5 to 1.5 um2 each, so no
single net or module explains them: the row maps and pending map's
buses hold most of the fanout, and repair works to the 150 ps slew limit
less the flow's 20% margin.

3. Placement variants
=====================

``make -C flow place-rob_scheduler NUM_CORES=2`` in copies of the tree,
each with one change in ``flow/rob_scheduler/place.mk``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Variant
     - Timing-driven buffer area kept
     - Utilization at ``3_place``
     - Setup after placement
   * - p0, settings as committed
     - 923.6 um2
     - 53.28%
     - +21 ps
   * - p1, ``PLACE_DENSITY`` 0.60
     - 898.0 um2
     - 53.28%
     - not read
   * - p2, ``SLEW_MARGIN`` 10
     - 923.6 um2
     - 53.25%
     - not read
   * - p3, ``GPL_KEEP_OVERFLOW`` 0.3
     - 1,126.3 um2
     - 54.81%
     - not read

The slew margin does not reach the timing-driven repair, a denser target
saves 26 um2 there and nothing at the end of placement, and keeping only
the later repair (at overflow 0.195) costs more than keeping both. Run
scheduler-10 had kept none and ended placement's own repair with 11,111
buffers and -1,107 ps.

A fifth copy of p0 built the clock tree with ``CTS_BUF_LIST`` of
``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``. The tree builder took
``BUFx8`` at the root and the sinks, and the registers' latency at SS
spread over 235.6 / 296.4 / 335.3 ps (least / mean / most) against
246.1 / 274.6 / 306.3 ps with ``BUFx24`` in scheduler-18. The run was
stopped there, since a spread of 100 ps would cost hold buffers and the
clock skew check what the smaller buffers save.

4. Result
=========

The layout of c76b2f6 (run scheduler-22) uses p0's placement. From
scheduler-18's growth after placement (+507 um2: clock tree, repair after
the tree, hold buffers and the ECO stage) its utilization would come to
about 57.3%, so the 52% target is missed by about 5 points, some 650
um2 of cells. ORFS synthesis of the RTL of bc03677 (that of run
scheduler-13, at 51.85%) gives ``request_counter`` 251.1 and 256.0 um2
and 5,552.3 um2 in all, against 571.0, 570.0 and 6,134.1 um2 at eec63f0,
so the counter's field maps (1,024 flops, with their scan flops) account
for most of the rise. None of the flow settings above recovers it, and the
outline may not grow.
