.. ===========================================================================
.. slice-b0-12.rst : rob_slice B0 on run slice-17 with the last round
.. ===========================================================================

=============================================================================
Run slice-b0-12: rob_slice B0 with a last incremental round, 7 slew pins left
=============================================================================

1. What was run
===============

``make b0-rob_slice SLICE_JOBS=6`` on run slice-17's A0 with the flow of
commit 0e2d7f0 (B0 stage of commit d79e11a: two full routes, then a last
round on the second route's extraction with an incremental route), then
its whole sign-off (``signoff run signoff/rob_slice_b0.toml -j 6``, in
the same make target) and ``make touched LEVEL=rob_slice``.

2. Results
==========

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 13.9 ps, hold 0.4 ps
   [INFO FLW-0980] After the repairs, before routing: setup 13.9 ps, hold 4.0 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 0 outputs without timing arcs buffered, 43 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup 17.3 ps, hold -0.2 ps
   [INFO FLW-0987] ECO touch-up round: 335 cells new or changed, every signal net routed again
   [INFO FLW-0980] Routed, extracted: setup -0.5 ps, hold 1.4 ps
   [INFO FLW-0985] ECO touch-up round: 23 slew misses, setup missed, hold met
   [INFO FLW-0987] ECO touch-up round: 135 cells new or changed, 227 nets routed again

The last round's incremental route was clean in four passes (1,281, 162,
138, 0). Sign-off: SIGNOFF OPEN, 29 checks passed, only electrical open:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_credit_counter/_0984_/B 0.1057 ns (at most 0.1),
        u_credit_counter/_0863_/C 0.1057 ns (at most 0.1)
   fail slew/shift/SS: the same 7 pins

Setup +21.2 ps at SS, hold +11.3 / +4.3 / +1.4 ps at SS / TT / FF (B0's
10 ps uncertainty), IR drop 0.986%, 21,011 placed cells; slack, frozen,
routing, DRC and LVS pass. ``make touched``: 512 of 20,536 A0 instances
(475 added, 37 resized, 0 removed or moved), 2.49%, at most 5%: PASS.

3. Reading
==========

The last round took the second route's 23 slew misses to 7 pins at up to
105.7 ps, against 3 (run slice-b0-9) and 62 (run slice-b0-10) after a
second full route. The seven pins were not listed one by one beyond the
two that sign-off prints, and why the last round's repair left them was
not read: its repair works on the extraction with placement estimates for
the nets it changes, at a 10% margin. Not signed off.
