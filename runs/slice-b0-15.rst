.. ===========================================================================
.. slice-b0-15.rst : slice B0 with its last round routed in the guides
.. ===========================================================================

=============================================================================
Run slice-b0-15: slice B0, last round laid anew in its guides
=============================================================================

``make b0-rob_slice SLICE_JOBS=6`` (03:45 to 05:10) on A0 run slice-19,
commit c4b4743: the B0 stage as in run slice-b0-14, except that the last
round's route lays every signal wire anew in the guides of its
incremental global route (``B0_LAST_ROUTE=guides``, the new default)
instead of routing only the changed nets.

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 27.8 ps, hold -3.0 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 0 outputs without timing arcs buffered, 76 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup 28.4 ps, hold 2.1 ps
   [INFO FLW-0985] ECO touch-up round: 259 slew misses, setup met, hold met
   [INFO FLW-0987] ECO touch-up round: 318 cells new or changed, every signal net routed again
   [INFO FLW-0980] Routed, extracted: setup 6.6 ps, hold 0.1 ps
   [INFO FLW-0985] ECO touch-up round: 29 slew misses, setup met, hold met
   [INFO FLW-0987] ECO touch-up round: 102 cells new or changed, 171 nets routed again
   [INFO FLW-0979] ECO touch-up round: 21483 more signal nets lose their wires, routed again in their guides

First route (new global route) 7 passes to 0; touch-up round's full
route 7 passes to 0; the last round's route in the guides 6974, 980,
664, 10, 0 (five passes; run slice-b0-14's incremental route stood at
404 for 64 passes).

Sign-off (``signoff run signoff/rob_slice_b0.toml -j 6 --record``):
SIGNOFF OPEN, 28 checks passed; electrical open on its pending rows:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst u_cell_writer/_3683_/Y 0.1115 ns (at most 0.1), u_payload_buffer.u_sram/place4424/Y 0.1113 ns (at most 0.1)

Setup +40.8 ps, hold +3.2 ps; frozen passes. ``make touched
LEVEL=rob_slice``: 496 of 20,538 A0 instances, 2.42% (458 added, 38
resized). The last round took the route's slew misses from 29 to 9, but
the route of every wire again moved nets that no repair touched over
100 ps. Best figure stays run slice-b0-12's 7 pins at 105.7 ps.

Not checked: flat timing of the B0 hierarchy (the top's B0 has not run).
