.. ===========================================================================
.. slice-b0-16.rst : slice B0, last round at 85 ps
.. ===========================================================================

=============================================================================
Run slice-b0-16: slice B0 with its last round repairing slew to 85 ps
=============================================================================

``make b0-rob_slice SLICE_JOBS=6`` (07:07 to 08:29) on A0 run slice-19,
commit 5f6b80a, whose ``B0_LAST_SLEW_MARGIN`` default was 15% (back to
10% since), beside the scheduler's B0 and the top's sign-off. The first route and the touch-up round gave the
same figures as run slice-b0-15 (29 misses on the second route's
extraction); the last round:

.. code-block:: text

   [INFO FLW-0985] ECO touch-up round: 29 slew misses, setup met, hold met, 0 clock buffers added
   [INFO FLW-0993] ECO: 31 A0 cells grew wider, 18 of them overlapped and got their masters back
   [INFO FLW-0987] ECO touch-up round: 349 cells new or changed, 568 nets routed again

Its route in the guides ended at 0 markers. Sign-off: SIGNOFF FAIL.

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst u_cell_writer/_3683_/Y 0.114 ns (at most 0.1), u_payload_buffer.u_sram/place4424/Y 0.1117 ns (at most 0.1)
   fail setup/func/SS: -0.000406 ns (at least 0), core_rst_n to u_slot_table/slot_reserved[108]$_SDFFE_PP0P_/D; 1 of 7464 endpoints miss

Hold +2.5 ps; ``make touched LEVEL=rob_slice``: 737 of 20,538 A0
instances, 3.59% (681 added, 56 resized). Against run slice-b0-15 (10%:
102 cells in the last round, 9 pins up to 111.5 ps, setup met, 2.42%
touched) the tighter round changed three times the cells and left more
pins and a setup miss, so the default went back to 10%.

The worst pins of both runs are the same: ``u_cell_writer/_3683_``
(INVx2) and ``u_payload_buffer.u_sram/place4424`` and ``place4437``
(BUFx2), each driving one SRAM input, at their A0 size in the B0
database. Why the rounds leave them was not read; the rounds take back
the wider size of every A0 cell that would overlap a neighbour (18 in
this round), and a repair that buffers those nets instead is the next
lead.

``runs/signoff.csv`` holds this run's ``rob_slice_b0`` rows (its last
whole sign-off).
