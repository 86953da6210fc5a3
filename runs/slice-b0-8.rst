.. ===========================================================================
.. slice-b0-8.rst : rob_slice B0 with every wire laid anew, touch-up stuck
.. ===========================================================================

=============================================================================
Run slice-b0-8: rob_slice B0, full route clean, incremental touch-up stuck
=============================================================================

1. Change
=========

The incremental route of run slice-b0-7 stood at 146 violations for 60
passes. ``flow/eco/b0_stage.sh`` now sets ``ECO_ROUTE=full`` by default
(``B0_ROUTE=incremental`` keeps the old way): the first B0 session lays
every signal wire anew from a new global route, as the A0 ECO of the slice
does (commit f2b1e3c). The touch-up round on the final route was still
incremental.

2. What was run
===============

``make -C flow b0-rob_slice NUM_CORES=6`` at commit f2b1e3c on run
slice-16's A0, beside the top's run rob_top-13 (8 threads). Stopped by
hand in the touch-up round's second clean-up route, after 2 hours 30
minutes.

3. Results
==========

First session (50 minutes), from its log:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 22.7 ps, hold -1.6 ps
   [INFO FLW-0980] After the repairs, before routing: setup 22.5 ps, hold 4.1 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 110 cells new, moved or resized
   route: 7,108  955  655  8  1  1  0     (43 min 27 s, 6 threads, 9.6 GB peak)
   [INFO FLW-0980] After, extracted: setup 19.7 ps, hold 0.7 ps

Hold here counts the B0 uncertainty of 10 ps. The full route came out
clean in seven passes.

Touch-up round (incremental route):

.. code-block:: text

   [INFO FLW-0985] ECO touch-up round: 249 slew misses, setup met, hold met
   [INFO FLW-0987] ECO touch-up round: 331 cells new or changed, 537 nets routed again
   route: 2,707  276  (stop on DRT-1231 at u_egress_port/g_entry[2].g_quarter[1].quarter_data[51] SE, net laid anew)
   route: 2,958  504  (stop on DRT-1231 at u_crc32_check/_3792_/A, net laid anew)
   route: 3,185  732  688  472  459  455 ... 455   (passes to 64 at 455)
   clean-up 1: 455 violations, 182 nets routed again

Of the 455 markers, 282 are metal spacing, 95 shorts, 56 end-of-line
keep-out, 13 cut spacing and 9 end-of-line spacing; 299 on M2, 78 on M1,
54 on M3. Many pair a clock net that carries the tree's non-default rule
with a VDD or VSS rail, as in run slice-b0-7.

4. Reading
==========

The full route of the first session and the A0 ECO's hold round (a few
cells, incremental) route clean; the incremental routes of the B0 stage,
with 110 to 430 changed cells standing only in the A0 whitespace beside
cells that do not move, stopped on pins without access on untouched cells
and then stood still. The touch-up round now lays every wire anew in the
B0 stage as well (``ECO_TOUCHUP_ROUTE=full``, commit 94e81bb;
run slice-b0-9). Not checked: whether removing the clock nets'
non-default rule alone would have let the incremental route finish.
