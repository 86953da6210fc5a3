.. ===========================================================================
.. scheduler-12.rst : rob_scheduler ECO stage on the clean route
.. ===========================================================================

=================================================================
Run scheduler-12: rob_scheduler ECO stage and whole sign-off
=================================================================

1. Start
========

The route stage's layout of run scheduler-11 (detailed route clean,
setup -15.1 ps, hold -1.7 ps at FF, slew on four pending-map pins up to
174.5 ps and on the tree's leaf-buffer inputs up to 158.8 ps). Its first
ECO stage (flow of commit 50cee77) stopped:

.. code-block:: text

   [INFO RSZ-0034] Found 917 slew violations.
   [INFO RSZ-0038] Inserted 818 buffers in 508 nets.
   ...    WNS -24.025 (second setup repair)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The slew repair on placement estimates aimed at 90 ps (a 40% margin on
150 ps), chosen for the slice's ECO, which lays every wire anew. The
scheduler's ECO keeps the extracted wires of every net it does not
change, so the margin only has to cover the estimate of new nets: at 40%
it buffered 508 nets between 90 and 150 ps, setup fell from +5.1 to
-24.0 ps, and the setup repair after it stopped on the incremental global
route.

2. Changes (commit 5270401)
===========================

- An incremental ECO repairs slew with a 10% margin (135 ps); the full
  ECO keeps 40% (``scripts/eco_stage.sh``).
- Clock load pins over 75 ps (the specification's 80 ps for clock nets)
  are split by group, one buffer of the driver's master per group of
  loads at most 30 um across (``split_clock_clusters``, review row P8,
  run slice-16).

3. What was run
===============

``make -C flow eco-rob_scheduler NUM_CORES=8`` (3 hours 43 minutes), then
``make signoff-rob_scheduler JOBS=8`` (whole, 18 minutes), the pending
rows under which nothing failed removed, and ``signoff run
signoff/rob_scheduler.toml --record -j 8``. The ECO's lines:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup -15.1 ps, hold -1.7 ps
   [INFO FLW-0980] After the repairs, before routing: setup 5.7 ps, hold 8.0 ps
   [INFO FLW-0983] ECO: 17 clock buffers added, 165 cells new, moved or resized
   [INFO FLW-0990] ECO: 335 nets routed again
   [INFO FLW-0980] After, extracted: setup 5.0 ps, hold -12.7 ps
   [INFO FLW-0985] ECO touch-up round: 0 slew misses, setup met, hold missed
   [INFO FLW-0987] ECO touch-up round: 30 cells new or changed, 60 nets routed again

Seven clock nets were split into 17 groups. The slew repair found 6
violations at 135 ps (917 at 90 ps before). The incremental routes ended
clean after four passes each (987, 533, 528, 0 and 281, 238, 237, 0), but
every pass still visits the whole block: 15 to 32 minutes a pass at 8
threads and 18 to 22 GB. The M1 and M2 metal-spacing markers of the
second and third passes went only in the fourth. Hold read -12.7 ps after
the first route because the new clock nets had no parasitics while hold
was repaired; the touch-up round on the extracted wires repaired it.

4. Result
=========

The whole sign-off failed only on the pending rows under which nothing
failed any more (setup, hold, slew and LVS of run scheduler-11) and on
``record``; the rows were removed. The figures (whole sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run scheduler-11 (route stage)
     - Run scheduler-12
   * - Setup at SS
     - -15.1 ps, 13 endpoints
     - +7.7 ps
   * - Hold at SS / TT / FF
     - FF -1.7 ps
     - +8.3 / +5.5 / +3.2 ps
   * - Signal slew
     - 4 pins over 150 ps (174.5 ps)
     - met
   * - Worst clock-net load pin, any corner
     - 158.8 ps (clkbuf_leaf_1/A, FF)
     - 67.7 ps, 0 of 4,960 over 80 ps
   * - Skew; clock slew at the registers, TT
     - 50.6 ps (scheduler-6); 20.8 ps
     - 54.0 ps; 19.9 ps
   * - Mean clock arrival at the port registers, SS
     -
     - 268.4 ps
   * - IR drop
     - 0.87%
     - 0.87%
   * - Routing, DRC, LVS, equivalence
     - routing clean; others not run
     - clean, pass
   * - Power
     -
     - 23.2 mW
   * - Placed cells, sign-off utilisation
     -
     - 48,852; 53.9%

The clock-net figure is from ``scripts/measure/clock_net_slew.tcl`` on the
final database and SPEF. The outcome of the ``--record`` run is in the
README.

5. Not checked
==============

- The top has not been built on this layout's views (run rob_top-11 uses
  the route stage's views of run scheduler-11; the interface is the
  same).
- B0 of the scheduler was not run.
