.. ===========================================================================
.. slice-b0-9.rst : rob_slice B0 with both routes laid anew, sign-off
.. ===========================================================================

=============================================================================
Run slice-b0-9: rob_slice B0 routed clean, sign-off with 3 slew pins left
=============================================================================

1. Change
=========

Run slice-b0-8's incremental touch-up route stood at 455 markers. The
touch-up round (``flow/eco/eco_hold.tcl``) now lays every signal wire
anew when ``ECO_TOUCHUP_ROUTE=full``, which the B0 stage sets; the full
route of both rounds is one procedure, ``route_anew`` in
``flow/eco/eco_setup.tcl`` (commit 94e81bb). The A0 ECO stages do not set
the variable and route their touch-up incrementally as before.

2. What was run
===============

``make -C flow b0-rob_slice NUM_CORES=6`` at commit 94e81bb on run
slice-16's A0, from 01:14 to 03:00, beside the top's ECO stage and
sign-off (run rob_top-13). Then ``signoff run signoff/rob_slice_b0.toml
-j 8 --record`` with the slice's B0 pending rows of run slice-b0-5
removed.

3. Results
==========

First session (51 minutes), repeating run slice-b0-8 line for line:

.. code-block:: text

   [INFO FLW-0980] After the repairs, before routing: setup 22.5 ps, hold 4.1 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 110 cells new, moved or resized
   route: 7,108  955  655  8  1  1  0
   [INFO FLW-0980] After, extracted: setup 19.7 ps, hold 0.7 ps

Touch-up round (53 minutes):

.. code-block:: text

   [INFO FLW-0985] ECO touch-up round: 249 slew misses, setup met, hold met
   slew repair: 291 buffers in 176 nets (202 violations at a 10% margin); 8 hold buffers
   [INFO FLW-0987] ECO touch-up round: 331 cells new or changed, every signal net routed again
   route: 6,816  881  698  7  1  1  0     (47 min 30 s, 6 threads, 9.7 GB peak)

Both routes came out clean. The touch-up's slew repair works on the
first route's extraction and placement estimates for the nets it
changes; the second full route then lays every wire again, and sign-off
reads the result (section 4).

4. Sign-off
===========

Whole run, 8 threads, about 11 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  equiv, rtl, routing, lvs, drc (258 rules), ir, power, mutants, gatesim
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_egress_port/egr_data[120]$_DFF_P_/D 0.1146 ns (at most 0.1),
                u_egress_port/egr_data[123]$_DFF_P_/D 0.1024 ns (at most 0.1)
           fail slew/shift/SS: the same
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rob_slice_b0 (not signed off): 28 passed; failed: electrical

The third pin is ``u_payload_buffer.u_sram/place4424/Y`` at 102.2 ps
(``timing/func/SS/max_slew.rpt``). Figures: setup +9.1 ps at SS (B0
margins: 10 ps hold uncertainty), hold +12.3 / +7.4 / +2.2 ps at SS / TT
/ FF, clock skew 62.4 ps, clock slew 39.1 ps at TT, port skew 28.0 ps,
IR drop 0.99%, cell area 3,142.6 um2, power 57.3 mW. The frozen table
finds no change to the clock tree, pins, pin order, outline, logic or the
placement of A0 cells. ``--record`` wrote the slice's first B0 row to
``runs/signoff.csv``; it is not a signed-off one.

``make touched LEVEL=rob_slice``:

.. code-block:: text

   PASS touched: 441 of 20535 A0 instances, 2.15 % (at most 5 %)
        touched: 413 added, 0 removed, 28 resized, 0 moved; frozen check pass

The three pins are listed in ``signoff/pending``; a run of lock and
electrical alone then read them as open (SIGNOFF PARTIAL, electrical
OPEN). Not run on this B0: flat timing at B0 margins in every slice copy
(it needs the scheduler's and the top's B0), the B0 views, scan shift.

5. Reading
==========

Laying every wire anew in both rounds gave a clean route and met timing,
frozen cells and the touched-cell bar. The second full route undoes part
of the slew repair that preceded it: three pins of 202 repaired are over
100 ps again. A second touch-up round on the final route, or a slew
margin above 10%, is the next step; each full route of the slice costs
about 45 minutes at 6 threads.
