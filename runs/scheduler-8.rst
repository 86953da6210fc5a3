.. ===========================================================================
.. scheduler-8.rst : rob_scheduler global route capacity by layer
.. ===========================================================================

=============================================================
Run scheduler-8: rob_scheduler with layer capacity by layer
=============================================================

1. Cause
========

Detailed route of run scheduler-7 took 26, 41 and 32 minutes for its first
three passes at 16 to 19 GB, and most of its violations were end-of-line
keep-out and shorts on M2. Global route had left M2 and M3 at 59.8% and
58.2% and M4 to M6 at 35.4%, 27.4% and 17.2%.

2. Fix tried
============

``flow/rob_scheduler/global_route_layers.tcl`` (sourced by the global route
stage and by the ECO stage) sets the layer adjustment to 0.65 on M2, 0.5 on
M3 and 0.15 on M4 to M6, in place of the platform's 0.25. Three settings
were first compared by a global route of run scheduler-7's database alone
(no repair, 2 threads each):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Adjustment M2 / M3 / M4-M6
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - M6 demand
     - Wire, um
   * - 0.25 on all (run scheduler-7)
     - 199,067
     - 261,332
     - 122,200
     - 92,514
     - 37,802
     - 505,631
   * - 0.45 / 0.4 / 0.25 to 0.2
     - 152,250
     - 221,556
     - 148,863
     - 135,709
     - 62,364
     - 513,604
   * - 0.55 / 0.45 / 0.2 to 0.15
     - 123,856
     - 202,667
     - 170,009
     - 156,364
     - 68,675
     - 514,759
   * - 0.65 / 0.5 / 0.15 (taken)
     - 100,894
     - 201,797
     - 191,662
     - 159,228
     - 70,923
     - 518,552

None overflowed. The run then went on from run scheduler-7's tree database
at 8 threads.

3. Result
=========

The global route stage started its setup repair at -107.0 ps against the
10 ps margin (-65.6 ps in run scheduler-7) and ended at +3.6 ps on the
flow's estimate after 781 resized cells and 204 buffers. Detailed route
improved only a little:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run scheduler-7
     - Run scheduler-8
   * - Violations after pass 0
     - 21,473
     - 15,365
   * - Time of pass 0
     - 26 min 16 s
     - 32 min 29 s
   * - Pass 1
     - 5,285 after 40 min 38 s
     - 11,711 at 40% after 18 min 18 s
   * - M2 end-of-line keep-out after pass 0
     - 8,808
     - 5,526

Pass 1 was on course for about 45 minutes, so the run was stopped there.
The layer capacities are kept, since they halve M2's demand at no cost in
overflow, but they are not the cure.

4. Findings for the next run
============================

A density map of the global route database (5 um bins, standard cells
without fill and taps) reads 49.0% utilization over the core, with
bins up to 85% and up to 800 pins in 25 um2 (32 pins per um2). The
densest bins by area lie at x = 5 to 25 um and x = 90 to 100 um between
y = 75 and 110 um; the densest by pins hold the queue arbiter and the
unnamed pick logic at x = 5 to 35 um, y = 15 to 55 um, beside the two
regfiles (x = 46.7 to 63.4 um, y = 17.3 to 50.9 um). The routed wire,
422,438 um after pass 0 on 13,122 um2 of core, is about twice the density
of the platform's example designs of this size, which points at the long
nets of the pending map and its arbiters rather than at local pin access
alone. Placement of the pending map's rows beside their arbiters, and
padding on the densest instances only, are the next steps; neither was
run.

Not checked: setup and hold of this run at sign-off (no routed database).
